# One corner's Liberty, for views and checks that must not mix corners. The memories have a typical view only,
# so every corner takes it.
proc read_corner_liberty {corner} {
  global platform vts vt_names macros
  set tag [dict get {ss SS ff FF} $corner]
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners $corner
  foreach vt $vts {
    set name [dict get $vt_names $vt]
    foreach file [list AO_${name}_${tag}_nldm_211120.lib.gz INVBUF_${name}_${tag}_nldm_220122.lib.gz \
                    OA_${name}_${tag}_nldm_211120.lib.gz SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
                    SEQ_${name}_${tag}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# A database counts as routed once any signal net has wires.
proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Extracted parasitics on a routed database, placement estimates before it
proc load_parasitics {spef} {
  global platform
  if {[is_routed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    # extraction leaves the timer without the wires until the SPEF is read back
    read_spef $spef
    puts "parasitics: extracted from the routing"
  } else {
    estimate_parasitics -placement -spef_file $spef
    puts "parasitics: estimated from placement, as the database is not routed"
  }
}
