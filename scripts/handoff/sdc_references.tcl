# ============================================================================
# sdc_references.tcl
# Reference registers named by a stand-alone SDC
# ============================================================================

# Clock and reference pin of each port delay, as inline_sdc.py writes them
proc sdc_references {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set references [dict create]
  foreach {-> clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict set references $clock $pin
  }
  if {[dict size $references] == 0} {
    error "[file tail $path] names no reference register"
  }
  return $references
}
