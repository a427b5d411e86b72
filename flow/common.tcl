# Shared setup of the physical design stages

source flow/settings.tcl

set build_dir $::env(PIE_BUILD)
set thread_count 8
if {[info exists ::env(PIE_THREADS)]} {
  set thread_count $::env(PIE_THREADS)
}
set_thread_count $thread_count

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberties
}

proc read_liberties {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Slow and fast corners, for the stages from the clock tree on. The SRAMs have only a
# typical view, which stands in both.
proc read_corner_liberties {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Tap or bank number from a hierarchical instance name, such as
# gen_bank[3].u_bank.u_sram.u_macro or taps_2/buffer/sram_hi.
proc unit_number {name keywords} {
  foreach keyword $keywords {
    if {[regexp -nocase "${keyword}\[a-z_\]*\[^0-9a-z\]*(\[0-9\]+)" $name -> number]} {
      return [scan $number %d]
    }
  }
  fail "no [join $keywords /] number in instance name $name"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Source port of a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set site asap7sc7p5t
set func_sdc constraints/pie_func.sdc

set tap_keywords {tap ingress buffer}
set bank_keywords {bank join}
set bank_master fakeram_256x128
set tap_master fakeregfile_64x64
