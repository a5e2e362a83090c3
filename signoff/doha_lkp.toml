# doha_lkp: sign-off configuration

include = "signoff/doha_lkp.limits.toml"
design = "design.json"

[files]
synth = "build/doha_lkp/synth/doha_lkp.v"
def = "build/doha_lkp/7_pin_eco.def"
gds = "build/doha_lkp/7_pin_eco.gds"

# release 2.0's last stage, the term pins' ECO, against the routed layout it starts from
[frozen]
start = "build/doha_lkp/6_final.def"
keep = ["ports", "logic", "netlist", "placement", "base_layers", "clock_tree", "outline", "pin_order"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "compares this layout's routed final stage (6_final) with its pin ECO stage (7_pin_eco), which only extends the 67 term pins to the notch's edges: every cell, wire, via and fill of 6_final stays"

# power from the workload's run at the 1.1 GHz grade's period (the bench's clock is 1 ns unless +period_ns sets it)
[power]
workload = "+test=workload +period_ns=0.909"

# own behavioral models: a write replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/doha_lkp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doha_lkp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# clocks, resets and test pins have no budget in functional mode, only a driver
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# test_mode and scan_en are held at 0 in functional use, and are timed from the clock edge alone
[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

# scan pins in functional mode: the input stream's 500 ps on clk, as the constraints give them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["m_axis_tdest[1]"]
reason = "bit 1 of TDEST is reserved and always 0 on the output stream"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word-aligned, so the two low address bits are ignored"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.toggle_q", "u_apb_regs.u_status_sync.ack_q", "u_apb_regs.u_status_sync.req_q"]
reason = "the start toggle and the status handshake's request and acknowledge toggles, each through two flip-flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage_q", "u_reset_core_apb.stage_q"]
modes = ["func"]
reason = "the core reset pin enters only its synchronizers in clk and pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.stage_q", "u_reset_apb_core.stage_q"]
modes = ["func"]
reason = "the APB reset pin enters only its synchronizers in pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.kind_q", "u_apb_regs.log2_length_q", "u_apb_regs.log2_run_q", "u_apb_regs.beta_q", "u_apb_regs.gamma_q"]
reason = "the pass setup is held while a pass can start, and the core loads it on the edge of the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_status_sync.hold_q"]
reason = "the status bundle is held while the synchronized acknowledge toggle loads it into the pclk copy"

# planted faults for the project's own checks
[[fault]]
name = "rotated_macro"
build = "python3 tests/faults/rotate_macro.py build/doha_lkp/3_place.def"
command = "make check-floorplan"
says = "is N or FN (R90)"
needs = ["build/doha_lkp/3_place.def", "build/doha_lkp/2_1_floorplan.def"]

[[fault]]
name = "wide_outline"
patch = "tests/faults/wide_outline.patch"
command = "make -o build/doha_lkp/synth/doha_lkp.v BUILD=build/fault_outline NETLIST=build/doha_lkp/synth/doha_lkp.v build/fault_outline/2_1_floorplan.odb"
says = "outside 45.9 to 46.1 %"
needs = ["build/doha_lkp/synth/doha_lkp.v"]

[[fault]]
name = "cut_scan_link"
build = "python3 tests/faults/cut_scan_link.py build/doha_lkp/7_pin_eco.def"
command = "make scan-shift CHECKS_DEF=build/doha_lkp/7_pin_eco.def"
says = "scan-shift: FAIL"
needs = ["build/doha_lkp/7_pin_eco.def"]

[[fault]]
name = "all_slvt"
build = "tests/faults/to_slvt.sh build/doha_lkp/7_pin_eco.def"
command = "make slvt-share CHECKS_DEF=build/doha_lkp/7_pin_eco.def"
says = "slvt-share: FAIL SLVT share"
needs = ["build/doha_lkp/7_pin_eco.def"]

[[fault]]
name = "unreset_tvalid"
patch = "tests/faults/unreset_tvalid.patch"
command = "make sim-xcheck"
says = "unknown core output"

[[fault]]
name = "late_output"
patch = "tests/faults/late_output.patch"
command = "make compare-release"
says = "compare-release: FAIL reset_apb: differs at cycle"

[[fault]]
name = "output_waits_2_3"
patch = "tests/faults/output_waits_2_3.patch"
command = "make output-waits"
says = "BUILD waits for the output port at 3 words"

[[fault]]
name = "late_skid_retire"
patch = "tests/faults/late_skid_retire.patch"
command = "make output-waits"
says = "below five within 1 cycle of an idle port"

[[fault]]
name = "eager_build_stall"
patch = "tests/faults/eager_build_stall.patch"
command = "make output-waits"
says = "below five within 2 cycles of an idle port"

[[fault]]
name = "open_gate"
patch = "tests/faults/open_gate.patch"
command = "make gate-duty"
says = "gate-duty: FAIL, the gates' enabled edges differ"

[[fault]]
name = "inverted_tready"
build = "python3 tests/faults/invert_tready.py build/doha_lkp/checks/scan_shift/netlist.v"
command = "make sim-gates-build_edge"
says = "s_axis_tready is not low in core reset"
needs = ["build/doha_lkp/checks/scan_shift/netlist.v", "build/doha_lkp/checks/scan_shift/cells.v"]

[[fault]]
name = "stale_chain_table"
patch = "tests/faults/stale_chain_table.patch"
fails = "rebuilt"

[[fault]]
name = "sort_nets_without_parasitics"
build = "python3 tests/faults/drop_sort_parasitics.py build/doha_lkp/7_pin_eco.spef"
command = "make network-report"
says = "with a cell driver lack parasitics"
needs = ["build/doha_lkp/7_pin_eco.def", "build/doha_lkp/7_pin_eco.spef"]

[[fault]]
name = "notch_pins_set_back"
build = "python3 tests/faults/set_back_term_pins.py build/doha_lkp/handoff/doha_lkp.lef"
command = "make check-notch-pins"
says = "stops 0.100 um short of the notch's west edge"
needs = ["build/doha_lkp/handoff/doha_lkp.lef"]

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/move_pin.py build/doha_lkp/handoff/doha_lkp.lef"
command = "make check-pin-positions"
says = "pin-positions: FAIL, 1 of 712 pins differ"
needs = ["build/doha_lkp/handoff/doha_lkp.lef"]

[[fault]]
name = "moved_pin_against_release_1_4"
build = "python3 tests/faults/move_pin.py build/doha_lkp/handoff/doha_lkp.lef"
command = "make check-pin-relation"
says = "pin-derive: FAIL, 1 findings"
needs = ["build/doha_lkp/handoff/doha_lkp.lef"]

# release 2.1 keeps release 2.0's footprint and pins: a pin moved by one track fails the check against its abstract
[[fault]]
name = "moved_pin_against_release_2_0"
build = "python3 tests/faults/move_pin.py build/doha_lkp/handoff/doha_lkp.lef"
command = "make check-pin-release"
says = "abstract-equal: FAIL, 1 differences"
needs = ["build/doha_lkp/handoff/doha_lkp.lef"]

[[fault]]
name = "pins_into_notch"
patch = "tests/faults/pins_into_notch.patch"
command = "make pin-eco-check"
says = "violations other than the pins' ends"
needs = ["build/doha_lkp/6_final.odb"]

[[fault]]
name = "lost_spare"
patch = "tests/faults/lost_spare.patch"
command = "make pin-eco-check"
says = "spare cells: 1 missing or changed"
needs = ["build/doha_lkp/6_final.odb", "build/doha_lkp/reports/spares.tsv"]

[[fault]]
name = "spares_out_of_reach"
build = "python3 tests/faults/drop_spares.py build/doha_lkp/7_pin_eco.def network"
command = "make check-spares CHECKS_DEF=build/doha_lkp/7_pin_eco.def"
says = "spare_table: FAIL, registers lie beyond the reach"
needs = ["build/doha_lkp/7_pin_eco.def"]

[[fault]]
name = "stale_spare_table"
patch = "tests/faults/stale_spare_table.patch"
fails = "rebuilt"

# hand-off views, each compared with the one just built
[[rebuilt]]
committed = "handoff/doha_lkp.lef"
built = "build/doha_lkp/handoff/doha_lkp.lef"

[[rebuilt]]
committed = "handoff/doha_lkp_*_*.lib"
built = "build/doha_lkp/handoff/doha_lkp_*_*.lib"

[[rebuilt]]
committed = "handoff/doha_lkp_func.sdc"
built = "build/doha_lkp/handoff/doha_lkp_func.sdc"

[[rebuilt]]
committed = "handoff/doha_lkp_shift.sdc"
built = "build/doha_lkp/handoff/doha_lkp_shift.sdc"

[[rebuilt]]
committed = "handoff/doha_lkp_chains.csv"
built = "build/doha_lkp/handoff/doha_lkp_chains.csv"

[[rebuilt]]
committed = "handoff/doha_lkp_spares.csv"
built = "build/doha_lkp/handoff/doha_lkp_spares.csv"
