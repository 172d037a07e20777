# Structure of a routed database's logic, for scripts/netlist_compare.py
# Writes OUT (one line per register, clock-gate and macro input and output port:
# the endpoint and the hash of its driving logic) and OUT.gates (one line per
# gate: its hash, name, cell without size and threshold, and its inputs' hashes
# by pin). Buffers are looked through, and clock, scan and supply pins are left out.
package require md5
read_db $::env(ODB)
set block [ord::get_db_block]
set gates [open $::env(OUT).gates w]
array set memo {}

proc net_hash {net} {
  global memo gates
  set id [$net getId]
  if {[info exists memo($id)]} {
    return $memo($id)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    set value [expr {[llength $ports] ? "P:[[lindex $ports 0] getName]" : "U:[$net getName]"}]
    set memo($id) $value
    return $value
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} cell
  if {[[$inst getMaster] isBlock] || [regexp {DF|ICG|DHL|DLL} $cell]} {
    set value "R:[$inst getName]/[[$driver getMTerm] getName]"
  } elseif {[string match BUF* $cell]} {
    set value [net_hash [[$inst findITerm A] getNet]]
  } elseif {[regexp {^TIE} $cell]} {
    set value $cell
  } else {
    regsub {x[0-9p]+f?$} $cell {} cell
    array set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs([[$iterm getMTerm] getName]) [net_hash [$iterm getNet]]
      }
    }
    set parts {}
    foreach pin [lsort [array names inputs]] {
      lappend parts "$pin=$inputs($pin)"
    }
    set value [md5::md5 -hex "$cell [join $parts { }]"]
    puts $gates "$value [$inst getName] $cell [join $parts { }]"
  }
  set memo($id) $value
  return $value
}

set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {DF|ICG} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK clk SI SE} || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    puts $out "[$inst getName]/[[$iterm getMTerm] getName] [net_hash [$iterm getNet]]"
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && ![string match scan_out* [$port getName]]} {
    puts $out "P:[$port getName] [net_hash [$port getNet]]"
  }
}
close $out
close $gates
