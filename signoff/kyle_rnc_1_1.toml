include = "signoff/kyle_rnc.limits.toml"
name = "kyle_rnc_1_1"
design = "eco/spk_mute/design.json"
patience = 3

[files]
synth = "build/kyle_rnc/synth.v"
def = "build/kyle_rnc/final.def"
gds = "build/kyle_rnc/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kyle_rnc/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside reset pins, each taken through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack_level", "u_cdc.busy_level", "u_cdc.toggle_state", "u_frontend.core_ready", "u_frontend.history_ready", "u_seq.hop_busy_status", "u_seq.clear_busy_status", "u_seq.frame_overrun_sticky", "u_seq.hop_overrun_sticky"]
reason = "request, acknowledge and busy levels of the four-phase handshake, event toggles and status levels, each a register in its own clock and taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.payload_kind", "u_cdc.payload_addr", "u_cdc.payload_wdata"]
reason = "request payload, loaded only while the handshake is idle and held until the busy level falls; the core takes it on core_req, a pulse from the synchronized request. A settings request carries the loudspeaker mute in address bits 3:0"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.answer_rdata", "u_cdc.answer_err"]
reason = "answer held in core flops from core_done; the APB side reads it only once the synchronized acknowledge is seen, and the core cannot change it before the request falls"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, the end of its tables, which no sky130hd cell meets at ss; the flow holds these pins, and din0, csb0, csb1 and web0, to 0.15 ns at ss through its copy of the view, with a driver beside each pin group, and the SDC holds them to 0.75 ns, since the timers accept no limit on a single pin"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where a scan chain passes from the apb_pclk flops to the core_clk flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole words, so the byte-address bits are ignored, as the interface specification states"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# RELEASE 1.1 AS AN ECO ON THE ROUTED 1.0 LAYOUT
[frozen]
start = "build/kyle_rnc_1_0/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb.ctrl[2]$_DFFE_PP0P_", "u_apb.ctrl[3]$_DFFE_PP0P_", "u_apb.ctrl[4]$_DFFE_PP0P_", "u_apb.ctrl[5]$_DFFE_PP0P_",
    "u_seq.spk_mute[0]$_DFFE_PP0P_", "u_seq.spk_mute[1]$_DFFE_PP0P_", "u_seq.spk_mute[2]$_DFFE_PP0P_", "u_seq.spk_mute[3]$_DFFE_PP0P_",
    "u_seq.frame_spk_mute[0]$_DFFE_PP0P_", "u_seq.frame_spk_mute[1]$_DFFE_PP0P_", "u_seq.frame_spk_mute[2]$_DFFE_PP0P_", "u_seq.frame_spk_mute[3]$_DFFE_PP0P_",
    "u_seq.commit_spk_mute[0]$_DFFE_PP0P_", "u_seq.commit_spk_mute[1]$_DFFE_PP0P_", "u_seq.commit_spk_mute[2]$_DFFE_PP0P_", "u_seq.commit_spk_mute[3]$_DFFE_PP0P_"]
reason = "the 16 mute registers that the ECO adds are new sinks of existing leaf nets of the clock tree; no tree cell is added, moved or removed"

# The ECO's own targets: no start cell moved, removed or resized, and a patch
# that stays small against the 105,000 placed cells (0.2% added, 1% of the
# nets rerouted at most).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 1000

# Mutants of the new logic, planted in the patched copy of the RTL
[[fault]]
patch = "eco/spk_mute/faults/drive_mask.patch"
fails = "bench"

[[fault]]
patch = "eco/spk_mute/faults/commit_hold.patch"
fails = "bench"

[[fault]]
patch = "eco/spk_mute/faults/read_back.patch"
fails = "bench"

[[fault]]
patch = "eco/spk_mute/faults/mute_crossing.patch"
fails = "bench"
