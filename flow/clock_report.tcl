# Clock tree measures, in ps

# Returns the mean arrival of a clock's rising edge at the pins, each the
# mean of its early and late arrival.
proc mean_arrival {pins clock {scene slow}} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

# Returns the register clock pins under a clock net, through buffers.
proc register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Prints latency and skew, the register files against their engines, and
# the register files' input hold.
proc clock_report {} {
  set block [ord::get_db_block]
  puts "\n== clock latency and skew"
  report_clock_latency -clocks {core_clk ing_clk}
  report_clock_skew -setup -clocks {core_clk ing_clk}
  report_clock_skew -hold -clocks {core_clk ing_clk}

  puts "\n== largest slew at register and register file clock pins, all corners"
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%6.1f  %s" $worst $worst_pin]

  puts "\n== register files against the engine flops of their slice, mean rising arrival"
  foreach scene {slow fast} {
    for {set slice 0} {[set gate [$block findInst "g_slice\\\[$slice\\\].u_slice.u_engine_gate.u_icg"]] ne "NULL"} {incr slice} {
      set engine [mean_arrival [register_pins [[$gate findITerm GCLK] getNet]] core_clk $scene]
      set macros {}
      foreach table {tag_store entry_table bucket_table} {
        lappend macros [format %.1f [mean_arrival [get_pins "g_slice\\\[$slice\\\].u_slice.u_$table.u_macro/rclk"] core_clk $scene]]
      }
      puts [format "%-5s slice %d: engine %6.1f, register files %s" $scene $slice $engine [join $macros " "]]
    }
  }

  puts "\n== register file input hold, worst slack"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set line [format "%-48s" $name]
    foreach scene {slow fast} {
      set paths [find_timing_paths -path_delay min -to [get_pins "$name/*"] -scenes $scene -group_path_count 1]
      append line [format "  %s %6.1f" $scene [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]]
    }
    puts $line
  }
}
