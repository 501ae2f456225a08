# ===========================================================================
# chain_def.tcl  Scan chain definition traced from a database
# ===========================================================================
# openroad -no_init -exit flow/scripts/chain_def.tcl, with CHAIN_ODB the
# database and CHAIN_OUT the definition to write (make chains)

read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]

# Chains 0 to 6 are on core_clk and chain 7 on ring_clk
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}
set buffer_cells   {^(BUF|HB|INV|CKINV)}
set inverter_cells {^(INV|CKINV)}

# Plain instance name, as the netlist writes it
proc plain {name} {
  return [string map {\\ ""} $name]
}

set breaks {}
proc break_found {message} {
  global breaks
  lappend breaks [plain $message]
}

# The port or cell pin that drives a net through buffers and inverters, with
# the inverters counted: {port NAME {} INVERSIONS} or {cell INST PIN
# INVERSIONS}, or {none NET {} INVERSIONS} when the net has no single driver
proc upstream {net} {
  global buffer_cells inverter_cells
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {} $inversions]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list none [$net getName] {} $inversions]
    }
    set inst   [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $buffer_cells $master]} {
      return [list cell $inst [[[lindex $drivers 0] getMTerm] getName] $inversions]
    }
    if {[regexp $inverter_cells $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none [$inst getName] {} $inversions]
    }
  }
}

# Clock port behind a clock pin, through buffers and clock gates
set roots {}
proc clock_root {iterm} {
  global roots
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "none"
  }
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  lassign [upstream $net] kind source pin
  if {$kind eq "port"} {
    set root $source
  } elseif {$kind eq "cell" && $pin eq "GCLK"} {
    set root [clock_root [$source findITerm CLK]]
  } elseif {$kind eq "cell"} {
    set root "[$source getName] ([[$source getMaster] getName])"
  } else {
    set root "none"
  }
  dict set roots $name $root
  return $root
}

# ---------------------------------------------------------------------------
# Scan flops and their clocks
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    dict set flops [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}
puts "chain_def: [dict size $flops] scan flops in [$block getName]"

# ---------------------------------------------------------------------------
# Links: the source of every scan input
# ---------------------------------------------------------------------------
# feeds maps a scan_in port or a flop to the flops whose SI it reaches, each
# with the inversions from the port or from the flop's internal state
set feeds {}
dict for {name clock} $flops {
  set net [[[$block findInst $name] findITerm SI] getNet]
  if {$net eq "NULL"} {
    break_found "SI of $name is not connected"
    continue
  }
  lassign [upstream $net] kind source pin inversions
  if {$kind eq "port" && [regexp {^scan_in\[\d+\]$} $source]} {
    dict lappend feeds $source [list $name $inversions]
  } elseif {$kind eq "cell" && [dict exists $flops [$source getName]] && $pin in {Q QN}} {
    dict lappend feeds [$source getName] [list $name [expr {$inversions + ($pin eq "QN")}]]
  } elseif {$kind eq "cell"} {
    break_found "SI of $name comes from [$source getName]/$pin ([[$source getMaster] getName])"
  } else {
    break_found "SI of $name comes from $kind $source"
  }
}

# ---------------------------------------------------------------------------
# Chain ends: scan_out, lockup latch, gate with scan_en, last flop
# ---------------------------------------------------------------------------
set chain_count [llength $chain_clocks]
set ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_out\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    break_found "no net on scan_out\[$k\]"
    continue
  }
  lassign [upstream [$bterm getNet]] kind latch pin inversions
  if {$kind ne "cell" || ![regexp {^DLL} [[$latch getMaster] getName]] || $pin ne "Q"} {
    break_found "scan_out\[$k\] is not driven by a lockup latch"
    continue
  }
  set latch_clock [clock_root [$latch findITerm CLK]]

  lassign [upstream [[$latch findITerm D] getNet]] kind gate pin gate_inversions
  if {$kind ne "cell" || ![regexp {^AND} [[$gate getMaster] getName]]} {
    break_found "D of [$latch getName] does not come from a gate with scan_en"
    continue
  }
  set last ""
  set others {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [upstream [$iterm getNet]] kind source pin data_inversions
    if {$kind eq "port" && $source eq "scan_en"} {
      continue
    }
    if {$kind eq "cell" && [dict exists $flops [$source getName]] && $last eq ""} {
      set last [$source getName]
      set tail [expr {$inversions + $gate_inversions + $data_inversions + ($pin eq "QN")}]
    } else {
      lappend others [$iterm getName]
    }
  }
  if {$last eq "" || [llength $others]} {
    break_found "[$gate getName] ahead of scan_out\[$k\] has no single flop input besides scan_en"
    continue
  }
  dict set ends $last [list $k [$latch getName] $latch_clock $tail]
}

# ---------------------------------------------------------------------------
# Chains from scan_in, link by link
# ---------------------------------------------------------------------------
set chains {}
set chain_of {}
for {set k 0} {$k < $chain_count} {incr k} {
  set clock [lindex $chain_clocks $k]
  set port "scan_in\[$k\]"
  if {![dict exists $feeds $port] || [llength [dict get $feeds $port]] != 1} {
    set count [expr {[dict exists $feeds $port] ? [llength [dict get $feeds $port]] : 0}]
    break_found "$port reaches $count scan inputs"
    continue
  }
  lassign [lindex [dict get $feeds $port] 0] flop inversion
  set order {}
  set latch ""
  while {1} {
    if {[dict exists $chain_of $flop]} {
      break_found "$flop is on chain [dict get $chain_of $flop] and reached again from chain $k"
      break
    }
    dict set chain_of $flop $k
    lappend order $flop
    if {[dict get $flops $flop] ne $clock} {
      break_found "$flop on chain $k is clocked by [dict get $flops $flop], not $clock"
    }
    set next [expr {[dict exists $feeds $flop] ? [dict get $feeds $flop] : {}}]
    if {[dict exists $ends $flop]} {
      lassign [dict get $ends $flop] end latch latch_clock tail
      if {$end != $k} {
        break_found "chain $k from $port ends at scan_out\[$end\]"
      }
      if {[llength $next]} {
        break_found "$flop drives the end of chain $end and [llength $next] scan inputs"
      }
      if {$latch_clock ne $clock} {
        break_found "lockup latch $latch of chain $k is clocked by $latch_clock, not $clock"
      }
      set inversion [expr {($inversion + $tail) % 2}]
      break
    }
    if {[llength $next] != 1} {
      break_found "$flop on chain $k reaches [llength $next] scan inputs"
      break
    }
    lassign [lindex $next 0] flop link
    set inversion [expr {$inversion + $link}]
  }
  dict set chains $k [list $clock $order $inversion $latch]
}

set unchained {}
foreach name [dict keys $flops] {
  if {![dict exists $chain_of $name]} {
    lappend unchained $name
  }
}
if {[llength $unchained]} {
  break_found "[llength $unchained] scan flops are on no chain, first [lindex $unchained 0]"
}

if {[llength $breaks]} {
  foreach message [lrange $breaks 0 19] {
    puts "chain_def: $message"
  }
  error "chain_def: [llength $breaks] breaks in the scan chains of $::env(CHAIN_ODB)"
}

# ---------------------------------------------------------------------------
# Chain definition
# ---------------------------------------------------------------------------
# The header names the database file only, so that the definition of one
# layout is the same in every build folder
file mkdir [file dirname $::env(CHAIN_OUT)]
set fh [open $::env(CHAIN_OUT) w]
puts $fh "# Scan chains of [$block getName], written by chain_def.tcl from [file tail $::env(CHAIN_ODB)]"
puts $fh "# chain <index> <clock> <flops> <inversion> <lockup latch> <scan_in> <scan_out>, then its flops from scan_in"
dict for {k chain} $chains {
  lassign $chain clock order inversion latch
  puts $fh "chain $k $clock [llength $order] $inversion $latch scan_in\[$k\] scan_out\[$k\]"
  foreach name $order {
    puts $fh "  [plain $name]"
  }
}
close $fh

dict for {k chain} $chains {
  lassign $chain clock order inversion latch
  puts [format "chain_def: chain %d  %-8s %5d flops  inversion %d  %s" $k $clock [llength $order] $inversion $latch]
}
puts "chain_def: $::env(CHAIN_OUT)"
