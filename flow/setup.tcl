set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set top ghaghara
set_thread_count $::env(THREADS)

# kit views
set vts {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set corner_tags {slow SS fast FF}

# routing and placement
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7
# The east-west data flow loads the horizontal layers, while M5 and M7 stay under 5% used. The horizontal layers
# therefore keep their full capacity at global route, and M2 keeps a little for pin access.
set route_adjustments {M2 0.10 M3 0.25 M4 0.0 M5 0.25 M6 0.0 M7 0.25}
set pin_layers {M4 M6}
# pitch of the core grid's M5 strap pairs, which the memories' pin edges keep clear of
set m5_strap_pitch 2.7
set tap_master TAPCELL_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# scan
# the first stage of each clock-domain synchroniser stays out of the chains
set scan_master SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L
set unscanned_flops {*_sync.stage1*}

proc read_kit_lefs {} {
  global platform vts macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# the memories have typical views only, so both corners take them
proc read_kit_liberty {} {
  global platform vts vt_names macros corner_tags
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    foreach vt $vts {
      set name [dict get $vt_names $vt]
      foreach file [list AO_${name}_${tag}_nldm_211120.lib.gz INVBUF_${name}_${tag}_nldm_220122.lib.gz \
                      OA_${name}_${tag}_nldm_211120.lib.gz SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
                      SEQ_${name}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# the kit leaves M8 and M9 without resistance, which stops any drop analysis
proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# a pattern in the constraints that finds nothing stops the stage
proc read_constraints {mode} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      while {[llength $args]} {
        set args [lassign $args word]
        if {$word in {-of_objects -filter -hsc}} {
          set args [lassign $args value]
          lappend options $word $value
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-of_objects" ni $options && "-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::loose_QUERY {*}$options $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return [::loose_QUERY {*}$options $patterns]
    }]
  }
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints/$mode.sdc: $message"
  }
}

# Liberty goes in ahead of the database, or the timer binds cells to the wrong library cells
proc open_stage {name} {
  global build
  read_kit_liberty
  read_db $build/$name.odb
  set_kit_rc
  read_constraints func
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Frame input, APB and test ports enter on the west edge. Outputs leave on the east edge below the output
# memory, which fills the north-east corner.
proc place_edge_pins {} {
  global pin_layers
  set west {clk rst_n in_* pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr
            scan_en test_mode scan_in* scan_apb_in scan_apb_out}
  set east {out_even_* out_odd_* scan_out*}
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *out_mem* [$inst getName]]} {
      set memory_bottom [[$inst getBBox] yMin]
    }
  }
  set low [expr {[$core yMin] / double($micron) + 2}]
  set high [expr {$memory_bottom / double($micron) - 2}]
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:$low-$high
  place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance 2 -min_distance 0.192 \
    -exclude top:* -exclude bottom:*
}

# The clock port behind a register's clock pin, through buffers and clock gates, and whether a gate is on the way
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    error "[$inst getName] has no clock port"
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gated]
}

# every instance has both supplies on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# every endpoint has a constraint
proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "check_setup found unconstrained or unclocked paths"
  }
}
