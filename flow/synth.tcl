yosys -import

set top $::env(TOP)
set out $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# slow-corner libraries
set libs {}
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO_${tag}_SS_nldm_211120.lib.gz INVBUF_${tag}_SS_nldm_220122.lib.gz OA_${tag}_SS_nldm_211120.lib.gz
                 SIMPLE_${tag}_SS_nldm_211120.lib.gz SEQ_${tag}_SS_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# barred cells
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib [concat $libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

# read
foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
# Arrays of registers stay registers. Inferred as memories, the solver's register file was widened into two words
# of 288 bits, and the precoder's carry vectors lost a constant lane with their bits renumbered, so that 343
# registers no longer matched the RTL by name (run 11).
read_slang --top $top --ignore-assertions --no-implicit-memories {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis, flat
# synchronous resets stay as logic ahead of the enable, so that every enabled register can take a clock gate
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt -nosdff
wreduce
peepopt
opt_clean
booth
alumacc
share
opt -nosdff
memory -nomap
opt_clean
opt -fast -full -nosdff
memory_map
opt -full -nosdff

# carries by a Kogge-Stone tree, not a ripple
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -nosdff

# clock gates from register enables
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# the gates' test pin follows test_mode, so that scan shift reaches every register
yosys cd $top
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  connect -port [lindex [split $gate /] 1] SE test_mode
}
yosys cd

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# logic for delay
# ABC's default mapping at this target turned the prefix adders back into ripple chains (423 ps short after
# placement), so the mapping uses the flow's speed script with buffering and sizing, against the outside load
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(ABC_DELAY_PS) -constr $constraints {*}$liberty_args {*}$dont_use
# The ports stay buses, as in the RTL: with splitnets -ports every bus bit became a port of its own, and sign-off's
# gate-level simulation, power and RTL comparison could not bind the bench to either netlist (run 09).
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# reports and netlist
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
