# Kit views and session settings shared by the OpenROAD stages
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Unmatched SDC objects stop the run
# OpenSTA only warns when a get_* pattern finds nothing, which would let a
# renamed port or register drop its constraint silently.
if {[info commands ::sta::sta_warn_unchecked] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 353 354 355 356 357 359 361 363 366}} {
      utl::error STA $id $message
    }
    ::sta::sta_warn_unchecked $id $message
  }
}

# The kit's Liberty files put timing groups on output pins, which OpenSTA
# reports once for each (STA-1212) and ignores.
suppress_message STA 1212

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Timing views, one corner
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Hardened channel, at the top only
if {[info exists ::env(CHANNEL_VIEWS)]} {
  read_lef $::env(CHANNEL_VIEWS)/msec_channel.lef
  read_liberty $::env(CHANNEL_VIEWS)/msec_channel_[string tolower $corner].lib
}

# Settings that need a linked design
proc design_settings {} {
  # Cells kept out of repair
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

  # Wire parasitics for estimates
  # The platform leaves M8 and M9 without resistance, which stops the grid
  # checks (PSM-0021); these are the extraction rules' values.
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Constraints on extracted wires
# The SDC's at_mean_arrival (the sign-off command's sdc.tcl) picks the port
# budgets' reference register while read_sdc runs, from the clock arrivals
# timed at that moment. Read ahead of the SPEF, it picked from unannotated
# wires: on run 20's routed top the register it took sat 7 ps after the
# mean clock arrival at FF once extracted, so the flow read +6.0 ps of hold
# on ing_data[84] where sign-off read -0.9. Sign-off reads the SPEF, then
# the SDC, then the SPEF again, since nets reduced before the SDC's set_load
# do not see it; each scene here does the same. With every scene loaded the
# register is the one nearest the mean at all corners at once, which on
# that database read the two worst port paths 0.5 ps (hold, FF) and 2.8 ps
# (setup, SS) more pessimistic than sign-off's one corner a session.
# A stage that repairs on an extracted database reads its constraints here.
proc read_sdc_extracted {sdc spef} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}
