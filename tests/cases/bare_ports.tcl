# The bare-port check of the global-route stage on a database whose scan inputs drive their
# first scan flop directly, as after placement and, for scan_in[14], in the release run's global
# route. Each such port must be listed, and none once the ports are buffered.
set ::env(FLOW_CORNERS) SS
source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl

read_db $::env(BARE_PORT_DB)
set block [ord::get_db_block]

# scan inputs whose net meets a scan flop, found apart from the check
set expected [list]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[master_kind [[$iterm getInst] getMaster]] eq "scan_flop"} {
      lappend expected [$bterm getName]
    }
  }
}
if {[llength $expected] == 0} {
  puts "no scan input meets a scan flop directly in $::env(BARE_PORT_DB), nothing to show"
  exit 1
}

set listed [lmap bterm [bare_port_list $block] {$bterm getName}]
puts "bare ports [llength $listed]"
set missed [list]
foreach name $expected {
  if {$name ni $listed} {
    lappend missed $name
  }
}
if {[llength $missed] > 0} {
  puts "FAIL scan inputs on a scan flop not listed: [join $missed { }]"
  exit 1
}
puts "case scan_flop: [llength $expected] scan inputs on a scan flop listed as they must: [join $expected { }]"

set buffered [buffer_bare_ports $block $port_buffer port_buffer]
set left [lmap bterm [bare_port_list $block] {$bterm getName}]
if {[llength $left] > 0} {
  puts "FAIL after $buffered port buffers, still bare: [join $left { }]"
  exit 1
}
puts "case buffered: none listed after $buffered port buffers"
