# LEVEL VIEWS
# Run through the flow's 'run' target once for each corner, with CORNERS naming that corner only:
# with several corners loaded, every view gets the slow corner's clock to output. VIEW_SOURCE is
# the database, VIEW_DIR the folder for the views. A routed database is read with its extracted
# parasitics (VIEW_SOURCE.spef) and its built tree, a placed one with placement estimates and ideal
# clocks. The slow session also writes the abstract LEF and both netlists. With VIEW_MODE set, the
# session writes only that mode's constraints as plain SDC.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "write_views: one corner a session, not $view_corner"
}
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
set routed [file exists $spef]
# A globally routed database has its tree, so its views can carry the clock latency before the
# detailed route exists, which lets the top start its tree early.
set global_routed [string match 5_1_grt* $::env(VIEW_SOURCE)]
if {$routed} {
  read_spef $spef
}
if {$routed || $global_routed} {
  set ::clock_tree_built 1
}

# CONSTRAINTS
# For the timing model, the flow's constraints leave scan_en and test_mode free, so that one view
# carries the arcs of both modes. write_timing_model counts an input's driving cell into every arc,
# and the top's SDC sets one in every mode, so the model's session drops it while the SDC is read.
set timing_model [expr {![info exists ::env(VIEW_MODE)]}]
if {$timing_model} {
  set sdc_mode flow
  set partition_view 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  # Each input's clock, as the constraints give it, for the check arcs below: the top has inputs
  # on core_clk and on apb_pclk.
  set ::port_clocks {}
  rename set_input_delay sdc_set_input_delay
  proc set_input_delay {args} {
    set at [lsearch -exact $args -clock]
    if {$at >= 0} {
      set clock [lindex $args $at+1]
      foreach port [lindex $args end] {
        dict set ::port_clocks [get_full_name $port] $clock
      }
    }
    sdc_set_input_delay {*}$args
  }
  source $::env(SDC_FILE)
  rename set_input_delay {}
  rename sdc_set_input_delay set_input_delay
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
} else {
  set sdc_mode $::env(VIEW_MODE)
  source $::env(SDC_FILE)
}

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif {$global_routed} {
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# MODE CONDITIONS
# A model written with scan_en and test_mode free takes the worse of the two modes on every arc, and
# the test-mode reset bypass then puts shift-only arcs into functional timing (core_rst_n into every
# register and on to the ready outputs). Each arc that differs from the functional model's is kept
# under "when : test_mode", beside the functional arc under "!test_mode", so the level above gets
# each mode's arcs from its own case analysis. Every table repeats its own index, so arcs are
# compared without their template names.
proc read_model {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc template_indexes {lines} {
  set indexes {}
  set name {}
  foreach line $lines {
    if {[regexp {^  lu_table_template\((\S+)\)} $line -> name]} {
      continue
    }
    if {$name ne {} && [regexp {^    index_1\((.*)\);} $line -> index]} {
      dict set indexes $name $index
      set name {}
    }
  }
  return $indexes
}

proc group_key {text} {
  set key {}
  foreach field {related_pin timing_type timing_sense} {
    set value {}
    regexp "\n *$field : (\[^;\]*);" $text -> value
    lappend key [string trim $value \"]
  }
  return $key
}

proc comparable {text} {
  return [regsub -all {\(\w*template\w*\) \{} $text {(template) \{}]
}

proc conditioned {text condition} {
  return [regsub {(\n *related_pin : [^\n]*)} $text "\\1\n        when : \"$condition\";"]
}

# Timing groups of each pin: key, then text, with template names mapped by renames.
proc timing_groups {lines renames} {
  set groups {}
  set pin {}
  set group {}
  foreach line $lines {
    if {[regexp {^    pin\("?([^")]+)"?\)} $line -> pin]} {
      continue
    }
    if {$line eq "      timing() \{"} {
      set group [list $line]
      continue
    }
    if {$group ne {}} {
      lappend group $line
      if {$line eq "      \}"} {
        set text [string map $renames [join $group \n]]
        dict lappend groups $pin [group_key $text] $text
        set group {}
      }
    }
  }
  return $groups
}

proc merge_models {both_file func_file out_file} {
  set both [read_model $both_file]
  set func [read_model $func_file]

  # Templates of the functional model take the other model's name for the same index, or are
  # added under a name of their own.
  set both_names {}
  dict for {name index} [template_indexes $both] {
    dict set both_names $index $name
  }
  set renames {}
  set extra {}
  dict for {name index} [template_indexes $func] {
    if {[dict exists $both_names $index]} {
      lappend renames "($name) \{" "([dict get $both_names $index]) \{"
    } else {
      lappend renames "($name) \{" "(mode_$name) \{"
      lappend extra "  lu_table_template(mode_$name) \{" "    variable_1 : total_output_net_capacitance;" \
        "    index_1($index);" "  \}"
    }
  }
  set func_groups [timing_groups $func $renames]
  if {[dict size $func_groups] == 0} {
    error "write_views: no timing arc read from $func_file"
  }

  set out {}
  set pin {}
  set pending {}
  set group {}
  set count 0
  foreach line $both {
    if {$extra ne {} && [regexp {^  (type|cell) ?\(} $line]} {
      lappend out {*}$extra
      set extra {}
    }
    if {[regexp {^    pin\("?([^")]+)"?\)} $line -> pin]} {
      set pending [expr {[dict exists $func_groups $pin] ? [dict get $func_groups $pin] : {}}]
      lappend out $line
      continue
    }
    if {$pin ne {} && $line eq "    \}"} {
      foreach {key text} $pending {
        lappend out [conditioned $text "!test_mode"]
        incr count
      }
      set pin {}
      lappend out $line
      continue
    }
    if {$line eq "      timing() \{"} {
      set group [list $line]
      continue
    }
    if {$group eq {}} {
      lappend out $line
      continue
    }
    lappend group $line
    if {$line ne "      \}"} {
      continue
    }

    set text [join $group \n]
    set key [group_key $text]
    set group {}
    set same -1
    foreach {func_key func_text} $pending {
      incr same 2
      if {[comparable $func_text] eq [comparable $text]} {
        break
      }
    }
    if {$same >= 0 && [comparable [lindex $pending $same]] eq [comparable $text]} {
      set pending [lreplace $pending $same-1 $same]
      lappend out $text
      continue
    }
    # Arcs of the test pins themselves stay plain, since the level above holds both pins constant.
    if {$pin in {scan_en test_mode} || [lindex $key 0] in {scan_en test_mode}} {
      lappend out $text
      continue
    }
    lappend out [conditioned $text "test_mode"]
    incr count
    set match [lsearch -exact $pending $key]
    if {$match >= 0 && $match % 2 == 0} {
      lappend out [conditioned [lindex $pending $match+1] "!test_mode"]
      set pending [lreplace $pending $match $match+1]
      incr count
    }
  }

  set channel [open $out_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "write_views: $count arcs under a mode condition in [file tail $out_file]"
}

# MODE CONSTRAINTS
if {!$timing_model} {
  write_sdc -no_timestamp $view_dir/${design}_$sdc_mode.sdc
  exit
}

# CHECK ARCS WITH THE PARTITION'S OWN VARIATION
# write_timing_model leaves the constraints' derates out and writes nominal delays. That suits the
# clock-to-output arcs, which the level above derates as cell delays, but not the setup and hold
# arcs of the inputs, which it takes as they stand: a setup arc needs the late data and the early
# capture clock inside the partition, a hold arc the early data and the late clock. On run 36's
# partition the view gave ctx_rsp_ready a setup of 71.1 ps (falling) at SS, the nominal figure,
# where its own timing with the derates needs 110 ps, and the flat timing read the top's paths into
# that pin about 40 ps worse than the top's sign-off. Each input's arcs are therefore timed again
# in this session, with the derates, the input at the clock's edge and no uncertainty (the level
# above adds its own), and replace the model's values: setup is the period less the worst setup
# slack at the port, hold the negative of its worst hold slack, for a rising and a falling input.
# Each input is timed against the clock that the constraints give it (the top's APB inputs against
# apb_pclk), and only the model's arcs related to that clock's port are replaced. An input that the
# constraints give no delay (the top's asynchronous resets) and an arc related to another clock
# keep the model's nominal values, and the session says how many.
proc data_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  return [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
}

# {clock ports} of the inputs with a delay in the constraints.
proc clocked_inputs {} {
  set found {}
  foreach port [data_inputs] {
    set name [get_full_name $port]
    if {[dict exists $::port_clocks $name]} {
      dict lappend found [dict get $::port_clocks $name] $port
    }
  }
  return $found
}

# {port {clock_port check edge value}}
proc check_arcs {} {
  set arcs {}
  dict for {clock ports} [clocked_inputs] {
    set period [get_property [get_clocks $clock] period]
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    foreach port $ports {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
          set slack [get_property $port slack_${side}_$edge]
          if {$slack ne "" && abs($slack) < 1e20} {
            dict set arcs $name $source $check $edge \
              [expr {$check eq "setup" ? $period - $slack : -$slack}]
          }
        }
      }
    }
  }
  return $arcs
}

# Replaces the values of the setup and hold groups of each input in a model file with the arcs
# that check_arcs found, and returns how many values moved and the largest move (ps).
proc replace_check_arcs {file arcs} {
  set out {}
  set pin {}
  set check {}
  set moved 0
  set largest 0.0
  set kept {}
  foreach line [read_model $file] {
    if {[regexp {^    pin\("?([^")]+)"?\)} $line -> pin]} {
      set check {}
    } elseif {$line eq "      timing() \{"} {
      set check {}
      set related {}
    } elseif {[regexp {^\s*related_pin : "?([^";]+)"?;} $line -> related]} {
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {$check ne {} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
      set edge_now $edge
    } elseif {$check ne {} && [regexp {^(\s*)values\("([-0-9.]+)"\);$} $line -> indent old]} {
      if {![dict exists $::port_clocks $pin]} {
        dict set kept $pin,$check,$edge_now,$related 1
        lappend out $line
        continue
      }
      set clock [dict get $::port_clocks $pin]
      set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      if {$related ne $source} {
        dict set kept $pin,$check,$edge_now,$related 1
        lappend out $line
        continue
      }
      if {![dict exists $arcs $pin $source $check $edge_now]} {
        error "write_views: no $check arc timed for a $edge_now input at $pin"
      }
      set new [dict get $arcs $pin $source $check $edge_now]
      set line [format {%svalues("%.5f");} $indent $new]
      set largest [expr {max($largest, abs($new - $old))}]
      incr moved
    }
    lappend out $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  return [list $moved $largest [dict size $kept]]
}

# TIMING MODEL
# The level above balances its tree against the latency inside the view.
set_clock_latency -source 0 [all_clocks]
set view $view_dir/${design}_$view_corner.lib
write_timing_model -scene $view_corner $view.both
set_case_analysis 0 [get_ports {scan_en test_mode}]
write_timing_model -scene $view_corner $view.func
# The inputs at the clock's edge, as the model takes them, for the check arcs of each model. The
# model times every input over one cycle, and so do these arcs: the flow's multicycle paths from
# scan_en, test_mode and core_rst_n are taken off. Paths that run on to an output are the model's
# combinational arcs and not checks (test_mode to cdef_req_ready read 566 ps of setup at FF).
set_clock_uncertainty 0 [all_clocks]
dict for {clock ports} [clocked_inputs] {
  set_input_delay 0 -clock $clock $ports
}
unset_path_exceptions -from [data_inputs]
set_false_path -to [all_outputs]
set func_arcs [check_arcs]
unset_case_analysis [get_ports {scan_en test_mode}]
set both_arcs [check_arcs]
foreach model {both func} {
  lassign [replace_check_arcs $view.$model [set ${model}_arcs]] moved largest kept
  puts [format "write_views: %d setup and hold values of the %s model timed with the derates, the\
    largest move %.1f ps; %d nominal values kept (inputs without a delay, arcs of another clock)" \
    $moved $model $largest $kept]
}
merge_models $view.both $view.func $view
file delete $view.both $view.func
if {$view_corner ne "slow"} {
  exit
}

# ABSTRACT
set lef $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# TOP KEEP-OUT
# The bloated abstract obstructs every layer over the whole outline, but the SoC places its process
# monitor in the top's north-east keep-out. Each obstruction of the top is therefore cut into the
# pieces around the keep-out, whose box is the one the floorplan check uses.
if {$design eq "pinnacle_ctx"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keep_lx [expr {round([$die xMax] - [$die dx] / 6.0)}]
  set keep_ly [expr {round([$die yMax] - [$die dy] / 3.0)}]
  set keep_ux [$die xMax]
  set keep_uy [$die yMax]

  set channel [open $lef]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set out {}
  set obstruction 0
  set cut 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set obstruction 1
    } elseif {$line eq "  END"} {
      set obstruction 0
    }
    if {!$obstruction || $line eq "  OBS" || [regexp {^ +LAYER \S+ ;$} $line]} {
      lappend out $line
      continue
    }
    # Only plain rectangles are cut, so any other obstruction statement stops the view.
    if {![regexp {^( +)RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]} {
      error "write_views: obstruction not cut around the keep-out: $line"
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] lx ly ux uy
    if {$ux <= $keep_lx || $lx >= $keep_ux || $uy <= $keep_ly || $ly >= $keep_uy} {
      lappend out $line
      continue
    }
    set pieces {}
    if {$ly < $keep_ly} {
      lappend pieces [list $lx $ly $ux $keep_ly]
    }
    if {$uy > $keep_uy} {
      lappend pieces [list $lx $keep_uy $ux $uy]
    }
    set side_ly [expr {max($ly, $keep_ly)}]
    set side_uy [expr {min($uy, $keep_uy)}]
    if {$lx < $keep_lx} {
      lappend pieces [list $lx $side_ly $keep_lx $side_uy]
    }
    if {$ux > $keep_ux} {
      lappend pieces [list $keep_ux $side_ly $ux $side_uy]
    }
    foreach piece $pieces {
      lappend out "${indent}RECT  [join [lmap value $piece {expr {$value / double($dbu)}}]] ;"
    }
    incr cut
  }
  if {$cut == 0} {
    error "write_views: no obstruction of $design reaches the keep-out"
  }
  set channel [open $lef w]
  puts $channel [join $out \n]
  close $channel
  puts [format "write_views: %d obstructions cut around the keep-out from (%.3f, %.3f) um" $cut \
    [expr {$keep_lx / double($dbu)}] [expr {$keep_ly / double($dbu)}]]
}

# NETLISTS
# The logical netlist leaves out fill, taps and decaps. The physical one keeps them, with supplies.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
