source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set view $::env(VIEW)
file mkdir $handoff $work

# A written SDC must stand alone at the top, so it may source nothing and
# name no file of ours.
proc check_standalone {path} {
  set source [open $path]
  set text [read $source]
  close $source
  foreach pattern {{^\s*source\s.*$} {^.*/opt/.*$} {^.*constraints/.*$}} {
    if {[regexp -line -- $pattern $text line]} {
      error "handoff: $path is not standalone: $line"
    }
  }
}

# The writer drops the comments, so each exception gets its reason back from
# this table, by command and by what it names. The driving cell loses its
# library, which would tie it to the slow corner.
set reasons {
  {set_case_analysis 0 .*scan_en}   "Functional mode: scan shift is off and clock gates follow their enables"
  {set_case_analysis 0 .*test_mode} "Functional mode: resets pass through their synchronizers"
  {set_case_analysis 1 .*scan_en}   "Shift mode: every chain shifts and every clock gate is open"
  {set_case_analysis 1 .*test_mode} "Shift mode: the reset ports reach the registers around their synchronizers"
  {set_multicycle_path -setup}      "Transmit window: setup is checked on the launching edge itself"
  {set_multicycle_path -hold}       "Transmit window: hold follows setup onto the launching edge"
  {set_max_delay .*_rst_n}          "Resets are asserted asynchronously and released through a synchronizer in each domain"
  {set_false_path -hold.*_rst_n}    "Reset release passes a synchronizer, so there is no hold check"
  {set_max_delay .*get_clocks}      "Crossing through a two-flop synchronizer or a qualified word, bounded by one period"
  {set_false_path -hold.*get_clocks} "Crossing through a two-flop synchronizer or a qualified word: no hold check"
}

proc annotate_exceptions {path} {
  global reasons
  set source [open $path]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source

  set output {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^set_driving_cell } $line]} {
      regsub { -library \S+} $line {} line
    }
    if {[regexp {^(set_case_analysis|set_multicycle_path|set_max_delay|set_false_path)\M} $line]} {
      set command $line
      for {set j $i} {[string index [lindex $lines $j] end] eq "\\"} {incr j} {
        append command " " [string trim [lindex $lines [expr {$j + 1}]]]
      }
      set reason ""
      foreach {pattern text} $reasons {
        if {[regexp -- "^$pattern" $command]} {
          set reason $text
          break
        }
      }
      if {$reason eq ""} {
        error "handoff: no reason for the exception: $command"
      }
      lappend output "# $reason"
    }
    lappend output $line
  }

  set target [open $path w]
  puts $target [join $output "\n"]
  close $target
}

# The abstract blocks every layer over the whole bounding box, the notch too,
# where the link-layer block is placed. Its obstructions are cut back to the
# L, and M9 and Pad are left open except for the supply pins, so that the
# top's grid can reach them.
set open_layers {M9 Pad}

proc die_rectangles {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [die_points]
  set levels [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set rectangles {}
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $point x0 y0
      lassign $next x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rectangles [lmap value [list $left $bottom $right $top] {
        format %.3f [expr {double($value) / $dbu}]
      }]
    }
  }
  return $rectangles
}

proc shape_obstructions {path} {
  global open_layers
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source

  set rectangles [die_rectangles]
  set output {}
  set inside 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside} {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer ni $open_layers} {
        lappend output $line
        foreach rectangle $rectangles {
          lappend output "     RECT  [join $rectangle { }] ;"
        }
      }
      continue
    }
    lappend output $line
  }

  set target [open $path w]
  puts -nonewline $target [join $output "\n"]
  close $target
}

# The constraints and the timing models are read with the routed extraction,
# so the reference pins of the port budgets are chosen on real arrivals.
read_db $results/final.odb
read_corners
read_spef $results/final.spef

# CONSTRAINTS AND ABSTRACT
# Each mode's constraints are written as the timer holds them once the tree is
# built, so every port delay keeps its reference register.
set mode $::env(MODE)
set model_sdc $work/lilac_frm_${mode}_model.sdc
if {$view eq "constraints"} {
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC_FILE)
  write_sdc -digits 4 $handoff/lilac_frm_$mode.sdc
  annotate_exceptions $handoff/lilac_frm_$mode.sdc
  check_standalone $handoff/lilac_frm_$mode.sdc

  # The timing models are written from a copy without the ports' driving
  # cell, which would otherwise be counted into every arc.
  set source [open $handoff/lilac_frm_$mode.sdc]
  set target [open $model_sdc w]
  while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell*" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target

  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $handoff/lilac_frm.lef
    shape_obstructions $handoff/lilac_frm.lef
  }
}

# TIMING MODEL
# Only one corner is loaded, so the clock-to-output and hold arcs are that
# corner's own and not mixed with the slow corner's clock latency.
if {$view eq "model"} {
  if {[llength $corners] != 1} {
    error "handoff: a timing model is written with one corner loaded, not $corners"
  }
  set corner [lindex $corners 0]
  set name $::env(MODEL_NAME)
  read_sdc $model_sdc
  write_timing_model -corner $corner -library_name $name -cell_name lilac_frm $handoff/$name.lib
}
