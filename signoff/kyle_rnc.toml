include = "signoff/kyle_rnc.limits.toml"
design = "design.json"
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

# Planted faults of the mute logic and of the hold after a mute
[[fault]]
patch = "tests/faults/drive_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/commit_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mute_crossing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_not_extended.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_one_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_mute_missed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_wrong_speaker.patch"
fails = "bench"

# WHAT RELEASE 1.4 KEEPS FROM 1.3
# The chip's floorplan takes 1.4 unchanged, so its ports, pins, pin order and
# outline are those of the 1.3 layout. The start is the frame of the 1.3
# final DEF (scripts/frame_def.py, make frame_1_3), whose SHA-256 is in
# eco/release_1_3.sha256.
[frozen]
start = "eco/release_1_3_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
