# The lane report leaves the session with exit 1 on a miss. Its exit is held
# back here, so that every input and pin can be listed with the report's own
# definitions of capture flops, windows and tied pins.
rename exit lane_report_exit
proc exit {args} {}
source [file join [file dirname [info script]] lane_report.tcl]
rename exit {}
rename lane_report_exit exit

set records [open $::env(FIGURES_FILE) w]
puts $records "corner $corner"

# RECEIVE LANES
# One record per data input and capture flop: the flop's clock window and the
# data lead (clock less data) at its early and late extremes.
foreach lane {rx_a rx_b} {
  set sinks 0
  foreach pin [all_registers -clock $lane -clock_pins] {
    if {[edge_window $pin $lane ^] ne {}} {
      incr sinks
    }
  }
  puts $records "sinks $lane $sinks"

  foreach port [lsort -dictionary [lmap port [get_ports ${lane}_data*] {get_full_name $port}]] {
    set pins [capture_pins $port]
    if {[llength $pins] == 0} {
      puts $records "unread $lane $port"
      continue
    }
    foreach data_pin $pins {
      set flop [file dirname $data_pin]
      set clock [edge_window [clock_pin_of $flop] $lane ^]
      set data [edge_window [get_pins $data_pin] ${lane}_pins ^]
      if {$clock eq {} || $data eq {}} {
        puts $records "untimed $lane $port $flop"
        continue
      }
      lassign $clock clock_early clock_late
      lassign $data data_early data_late
      puts $records [format "lead %s %s %s %.1f %.1f %.1f %.1f" $lane $port $flop \
        $clock_early $clock_late [expr {$clock_early - $data_late}] [expr {$clock_late - $data_early}]]
    }
  }
}

# TRANSMIT LANES
# One record per data pin: its switching time less the forwarded edge at the
# clock pin, at the early and late extremes.
foreach lane {tx_a tx_b} {
  set clock [edge_window [get_ports ${lane}_clk] $lane ^]
  if {$clock eq {}} {
    puts $records "untimed $lane ${lane}_clk"
    continue
  }
  lassign $clock clock_early clock_late
  puts $records [format "edge %s %.1f %.1f" $lane $clock_early $clock_late]
  foreach port [lsort -dictionary [lmap port [get_ports ${lane}_data*] {get_full_name $port}]] {
    set data [edge_window [get_ports $port] core ^]
    if {$data eq {}} {
      puts $records "[expr {[tied_off $port] ? "tied" : "untimed"}] $lane $port"
      continue
    }
    lassign $data data_early data_late
    puts $records [format "skew %s %s %.1f %.1f" $lane $port \
      [expr {$data_early - $clock_late}] [expr {$data_late - $clock_early}]]
  }
}
close $records
