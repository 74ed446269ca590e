# Settings, threads and timing views common to the OpenROAD stages
source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

set macro_flow_lib $build/views/sram.lib

proc read_stage {path} {
  read_db $path
  read_liberty $::slow_lib
  read_liberty $::macro_flow_lib
}

# Parasitic estimates and the functional constraints
proc read_timing {} {
  foreach {layer values} $::layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met4 met5}

  # A name in the constraints that matches nothing stops the stage
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[^\n]*} $messages warning]} {
    error "constraints: $warning"
  }
}

# Every timing endpoint and port constrained. Scan inputs that wait for
# stitching drive nothing yet and are left out, and so are the reset pins and
# synchroniser stages that only a path delay bound times, which check_setup
# lists because their ports have no input delay. Other warnings are printed.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set report [utl::redirectStringEnd]
  set unconstrained {}
  set waiting 0
  set heading {}
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      if {![regexp {unconstrained endpoints|missing set_(input|output)_delay} $heading]} {
        puts "check_setup: $heading"
      }
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $heading]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [$pin net] eq "NULL"} {
        incr waiting
      } elseif {$pin eq "NULL" || [get_property $pin slack_max] in {INF {}}} {
        lappend unconstrained $name
      }
    } elseif {[regexp {missing set_(input|output)_delay} $heading]} {
      set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $port] != 1 || [get_property $port slack_max] in {INF {}}} {
        lappend unconstrained $name
      }
    }
  }
  puts "check_setup: $waiting unconnected scan inputs wait for stitching"
  foreach name [lrange $unconstrained 0 19] {
    puts "  unconstrained $name"
  }
  if {[llength $unconstrained] > 0} {
    error "check_setup: [llength $unconstrained] unconstrained endpoints or ports"
  }
}

# Every supply pin of every instance on its net
proc check_supplies {} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
