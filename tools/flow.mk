# SYNTHESIS
SYNTH = gatesyn --run-record $(BUILD)/logs/synth.record.json tools/synth.tcl

# PLACE AND ROUTE
PNR = laypnr -threads $(THREADS) -no_splash -exit
# The router cures antennas left after detailed routing with metal bridges
# alone, so that no diode lands in the padding of a placed cell, and holds
# given nets (clock trunks, nets into SRAM side pins) to a layer range, which
# global routing alone does not.
export DROUTE_OPTIONS = -bridge_antennas
export NET_LAYERS_COMMAND = set_net_routing -layers

# PICTURES
OPENROAD = openroad -no_splash -exit

TOOL_FILES = tools/flow.mk tools/synth.tcl
