# masters with no function, left out of the netlists
proc physical_only_masters {} {
  set names [list]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Filler in every row, the taps stay. Decap cells are left out because, placed after routing,
# their M1 can break spacing to the wires.
proc fill_rows {} {
  set masters [list]
  foreach flavour $::flavours {
    lappend masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $masters
  check_placement -verbose
}
