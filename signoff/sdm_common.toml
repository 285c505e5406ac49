# Childers-SDM: sign-off settings that release 1.0 and the compact derivative share

# The kit's model of the register file has other ports than its Liberty and LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sdm_func_case.sdc", "constraints/sdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_shift.sdc"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-flop synchronizer in sdm_sync"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Workload power over the steady stream of back-to-back pairs
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Faults of the own checks
# Each is planted in sign-off's copy of the build. A database fault is written by a script of
# tests/faults/ through 'make fault-db', and AS_BUILT=1 keeps the checks from remaking the layout.
[[fault]]
name = "macro_turned"
build = "make fault-db FAULT=macro_turned THREADS=2 DESIGN=$level"
command = "make check AS_BUILT=1 THREADS=2 DESIGN=$level"
says = "FAIL orientation:"
needs = ["$build/4_place.odb"]

[[fault]]
name = "clone_overload"
build = "make fault-db FAULT=clone_overload THREADS=2 DESIGN=$level"
command = "make clone-check AS_BUILT=1 THREADS=2 DESIGN=$level"
says = "CHECK_CLONES FAIL"
needs = ["$build/9_final.odb"]

[[fault]]
name = "unbalanced_stage"
build = "make fault-db FAULT=unbalanced_stage THREADS=2 DESIGN=$level"
command = "make stage-report AS_BUILT=1 THREADS=2 DESIGN=$level"
says = "engine 0 posterior stage 3:"
needs = ["$build/9_final.odb", "$build/sdm.spef"]

[[fault]]
name = "port_register_off_tree"
build = "make fault-db FAULT=port_register_off_tree THREADS=2 DESIGN=$level"
command = "make clock-report AS_BUILT=1 THREADS=2 DESIGN=$level"
says = "from the mean arrival"
needs = ["$build/9_final.odb", "$build/sdm.spef"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/slvt_swap.py $build/sdm.v"
command = "make vt-mix AS_BUILT=1 DESIGN=$level"
says = "over the limit of 25%"
needs = ["$build/sdm.v"]

[[fault]]
name = "chain_cut"
build = "make fault-db FAULT=chain_cut THREADS=2 DESIGN=$level"
command = "make sim-scan THREADS=2 DESIGN=$level"
says = "reaches nothing"
needs = ["$build/9_final.odb", "$build/9_final.def"]

[[fault]]
name = "falling_edge_flop"
build = "make fault-db FAULT=falling_edge_flop THREADS=2 DESIGN=$level"
command = "make sim-scan THREADS=2 DESIGN=$level"
says = "BENCH FAIL"
needs = ["$build/9_final.odb", "$build/9_final.def"]

[[fault]]
name = "reset_x_output"
patch = "tests/faults/reset_x_output.patch"
command = "make sim-reset THREADS=2 DESIGN=$level"
says = "control outputs unknown"

[[fault]]
name = "missing_view"
build = "rm -f $build/handoff/sdm_FF.lib"
command = "make handoff AS_BUILT=1 DESIGN=$level"
says = "FAIL file/sdm_FF.lib"
needs = ["$build/9_final.def", "$build/handoff/sdm.gds", "$build/handoff/sdm.lef",
         "$build/handoff/sdm.v", "$build/handoff/sdm_SS.spef", "$build/handoff/sdm_TT.spef",
         "$build/handoff/sdm_FF.spef"]

[[fault]]
name = "backward_gate_stuck"
patch = "tests/faults/backward_gate_stuck.patch"
command = "make sim-gates THREADS=2 DESIGN=$level"
says = "backward gate ran at edge"

[[fault]]
name = "dropped_hold_arc"
build = "python3 tests/faults/dropped_hold_arc.py $build/handoff/sdm_SS.lib in_valid"
command = "make handoff-compare AS_BUILT=1 THREADS=2 DESIGN=$level"
says = "has no timed path on the model side only"
needs = ["$build/9_final.odb", "$build/handoff/sdm_SS.spef", "$build/handoff/sdm_TT.spef",
         "$build/handoff/sdm_FF.spef", "$build/handoff/sdm.lef",
         "$build/handoff/sdm.v"]

[[fault]]
name = "clone_input_moved"
build = "python3 tests/faults/clone_input_moved.py $build/4_place.v u_engine_0.u_schedule.backward_step u_engine_0.u_schedule.read_"
command = "make equiv-clones THREADS=2 DESIGN=$level"
says = "EQUIV FAIL"
needs = ["$build/4_place.v", "$build/synth/sdm.v"]

[[fault]]
name = "shortened_output_arc"
build = "python3 tests/faults/shortened_output_arc.py $build/handoff/sdm_SS.lib out_valid"
command = "make handoff-compare AS_BUILT=1 THREADS=2 DESIGN=$level"
says = "COMPARE_VIEWS FAIL: out_valid late_rise at SS"
needs = ["$build/9_final.odb", "$build/handoff/sdm_SS.spef", "$build/handoff/sdm_TT.spef",
         "$build/handoff/sdm_FF.spef", "$build/handoff/sdm.lef",
         "$build/handoff/sdm.v"]

[[fault]]
name = "spare_gap"
build = "make fault-db FAULT=spare_gap THREADS=2 DESIGN=$level"
command = "make spare-check AS_BUILT=1 THREADS=2 DESIGN=$level"
says = "um from the nearest"
needs = ["$build/9_final.odb", "$build/spares.tsv"]

[[fault]]
name = "set_gate_reset_lost"
patch = "tests/faults/set_gate_reset_lost.patch"
command = "make sim-reset THREADS=2 DESIGN=$level"
says = "no load while the reset acts"

[[fault]]
name = "valid_gate_scan_inverted"
patch = "tests/faults/valid_gate_scan_inverted.patch"
command = "make sim-gates THREADS=2 DESIGN=$level"
says = "gated clock ran with its enable low"

[[fault]]
name = "forward_branch_dropped"
patch = "tests/faults/forward_branch_dropped.patch"
command = "make sim THREADS=2 DESIGN=$level"
says = "sim: +test=single_source failed"

[[fault]]
name = "xprop_unloaded_copy"
build = "python3 tests/faults/xprop_unloaded_copy.py $build/sdm.v u_engine_0.u_forward.u_set_gate"
command = "make sim-xprop AS_BUILT=1 THREADS=2 DESIGN=$level"
says = "u_forward.u_set_gate.u_gate.u_cell has an unknown enable"
needs = ["$build/sdm.v"]

[[fault]]
name = "sync_stage_copied"
build = "make fault-db FAULT=sync_stage_copied THREADS=2 DESIGN=$level"
command = "make clone-check AS_BUILT=1 THREADS=2 DESIGN=$level"
says = "a flop that can sample an unsettled level is never copied"
needs = ["$build/9_final.odb"]
