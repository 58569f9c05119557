source flow/setup.tcl
source scripts/corner.tcl

# a committed view says what wrote it
proc mark_generated {file header replacement} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[llength $replacement]} {
    set text [string map $replacement $text]
  }
  set channel [open $file w]
  puts -nonewline $channel $header$text
  close $channel
}

set view $::env(VIEW)
set database $::env(VIEW_DB)
set out $::env(VIEW_OUT)

switch $view {
  lef {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $out
    mark_generated $out "# abstract of $top, written by scripts/views.tcl (make views) from [file tail $database]\n" {}
  }
  verilog {
    read_db $database
    write_verilog $out
  }
  spef {
    read_corner_liberty $::env(VIEW_CORNER)
    read_db $database
    set_kit_rc
    load_parasitics $out
  }
  liberty {
    set corner $::env(VIEW_CORNER)
    read_corner_liberty $corner
    read_db $database
    set_kit_rc
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_timing_model -library_name ${top}_$corner $out
    mark_generated $out {} [list {comment                        : "";} \
      "comment                        : \"timing model of $top at $corner, written by scripts/views.tcl (make views) from [file tail $database]\";"]
  }
  default {
    error "unknown view $view"
  }
}
