include = "signoff/ghaghara.limits.toml"
design = "design.json"
# a flat block of about 90,000 cells with fill: every tool gets four times its default time
patience = 4

# the flow's build folder; -D flow=FOLDER judges the databases of another run
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/8_eco.odb"
gds = "$flow/8_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit ships no usable model of these memories
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_apb_*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched by placement; the clock gates' test pin is tied to test_mode at synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own two-flop synchronisers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan shift keeps the same reset synchronisers, which are not scanned"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_regs.ack", "u_core_reset.in_reset"]
gated_by = ["u_core_reset.stretch"]
reason = "the APB request, the core acknowledge and the core reset flag each pass a two-flop synchroniser (sync2); the request's synchroniser in the core domain is cleared by the stretched core reset, a register of its own destination domain"

# unread inputs
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "paddr is a byte address of 32-bit registers, and its two low bits are ignored (interface, APB)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_write", "u_apb_bridge.core_addr", "u_apb_bridge.core_wdata"]
gated_by = ["u_apb_bridge.u_req_sync.stage2"]
reason = "the request words are held from the request until the acknowledge and taken by the core only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ack_err", "u_apb_regs.ack_rdata"]
gated_by = ["u_apb_bridge.u_ack_sync.stage2"]
reason = "the response words are held with the acknowledge and taken by the APB side only once the synchronised acknowledge is seen"

# own checks, each shown failing on a planted bad input
[[fault]]
name = "coefficient_memory_facing_out"
needs = ["build/flow/4_place.odb"]
build = '''echo 'read_db build/flow/4_place.odb; set memory [[ord::get_db_block] findInst u_coef_mem_a.u_macro]; $memory setPlacementStatus PLACED; $memory setOrient R0; $memory setPlacementStatus FIRM; write_db build/flow/4_place.odb' | openroad -exit -no_init -no_splash /dev/stdin'''
command = "python3 scripts/check_floorplan.py build/flow/4_place.odb"
says = "u_coef_mem_a.u_macro has its pins away from the centre"

# The register-file boxes are judged on the final database, since the ECO stage, not placement, puts pair_rf's R0
# operand registers at the file's edge; the move is planted there.
[[fault]]
name = "solver_file_far_from_readers"
needs = ["build/flow/8_eco.odb"]
build = '''echo 'read_db build/flow/8_eco.odb; foreach inst [[ord::get_db_block] getInsts] { if {[string match u_solver.u_solver_rf.* [$inst getName]]} { set box [$inst getBBox]; $inst setLocation [expr {[$box xMin] + 240000}] [$box yMin] } }; write_db build/flow/8_eco.odb' | openroad -exit -no_init -no_splash /dev/stdin'''
command = "python3 scripts/check_bbox.py build/flow/8_eco.odb"
says = "solver register file and solver datapath do not overlap"

[[fault]]
name = "scan_enable_on_psel"
needs = ["build/flow/4_place.odb"]
build = '''echo 'read_db build/flow/4_place.odb; set block [ord::get_db_block]; foreach inst [$block getInsts] { if {[string match u_apb_bridge.core_addr* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { set pin [$inst findITerm SE]; $pin disconnect; $pin connect [[$block findBTerm psel] getNet]; break } }; write_db build/flow/4_place.odb' | openroad -exit -no_init -no_splash /dev/stdin'''
command = "python3 scripts/check_scan.py build/flow/4_place.odb --out build/faults/scan"
says = "the pattern from scan_apb_in arrives at scan_apb_out"

[[fault]]
name = "output_valid_without_reset"
build = '''sed -i "/out_even_valid <= 1'b0;/d" rtl/out_stage.sv'''
command = "python3 scripts/xcheck_reset.py --out build/faults/xcheck"
says = "xcheck: core control unknown"

[[fault]]
name = "standard_cells_lost"
needs = ["build/flow/4_place.odb"]
build = '''echo 'read_db build/flow/4_place.odb; foreach inst [[ord::get_db_block] getInsts] { set type [[$inst getMaster] getType]; if {[string match CORE* $type] && $type ne "CORE_WELLTAP"} { odb::dbInst_destroy $inst } }; write_db build/flow/4_place.odb' | openroad -exit -no_init -no_splash /dev/stdin'''
command = "python3 scripts/check_size.py build/flow/4_place.odb"
says = "the database has no standard cells"

[[fault]]
name = "rvt_cells_swapped_to_slvt"
needs = ["build/flow/4_place.odb"]
build = '''echo 'read_db build/flow/4_place.odb; foreach inst [[ord::get_db_block] getInsts] { set name [[$inst getMaster] getName]; if {[string match *_ASAP7_75t_R $name]} { set other [[ord::get_db] findMaster [string range $name 0 end-1]SL]; if {$other ne "NULL"} { $inst swapMaster $other } } }; write_db build/flow/4_place.odb' | openroad -exit -no_init -no_splash /dev/stdin'''
command = "python3 scripts/check_vt.py build/flow/4_place.odb"
says = "limit 25%: FAIL"

# every standard cell made SLVT beside 300,000 RVT filler instances, which the old count took for cells
[[fault]]
name = "slvt_cells_among_fill"
needs = ["build/flow/4_place.odb"]
build = '''echo 'read_db build/flow/4_place.odb; set block [ord::get_db_block]; foreach inst [$block getInsts] { set name [[$inst getMaster] getName]; if {[[$inst getMaster] getType] eq "CORE" && [regexp {_ASAP7_75t_[RL]$} $name]} { set other [[ord::get_db] findMaster [regsub {[RL]$} $name SL]]; if {$other ne "NULL"} { $inst swapMaster $other } } }; set filler [[ord::get_db] findMaster FILLER_ASAP7_75t_R]; for {set i 0} {$i < 300000} {incr i} { odb::dbInst_create $block $filler FILLER_fault_$i }; write_db build/flow/4_place.odb' | openroad -exit -no_init -no_splash /dev/stdin'''
command = "python3 scripts/check_vt.py build/flow/4_place.odb"
says = "limit 25%: FAIL"

[[fault]]
name = "port_register_off_the_tree"
needs = ["build/flow/5_cts.odb"]
build = '''echo 'read_db build/flow/5_cts.odb; set block [ord::get_db_block]; set pin [[$block findInst {u_in_stage.frame_q\[10\]$_DFF_P_}] findITerm CLK]; $pin disconnect; $pin connect [[$block findBTerm clk] getNet]; write_db build/flow/5_cts.odb' | openroad -exit -no_init -no_splash /dev/stdin'''
command = "python3 scripts/check_clocks.py build/flow/5_cts.odb --out build/faults/clocks"
says = "clk port registers lie more than 44.4 ps from the mean"

# hand-off views, committed in views/ by make views-commit
[[rebuilt]]
committed = "views/ghaghara.lef"
built = "build/views/ghaghara.lef"

[[rebuilt]]
committed = "views/ghaghara_ss.lib"
built = "build/views/ghaghara_ss.lib"

[[rebuilt]]
committed = "views/ghaghara_ff.lib"
built = "build/views/ghaghara_ff.lib"
