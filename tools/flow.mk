# SYNTHESIS
SYNTH = gatesyn --run-record $(BUILD)/logs/synth.record.json tools/synth.tcl

# PLACE AND ROUTE
PNR = laypnr -threads $(THREADS) -no_splash -exit

# PICTURES
OPENROAD = openroad -no_splash -exit

TOOL_FILES = tools/flow.mk tools/synth.tcl
