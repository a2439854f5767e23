# Synthesis of one level: yosys -c flow/synth.tcl, with LEVEL, RTL_FILES, OUT and BLACKBOXES set
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Slow corner, LVT and RVT
set liberty_files {}
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
set macro_files [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib]
foreach file [concat $liberty_files $macro_files] {
  read_liberty -lib $file
}

# Cells kept out of mapping
# The platform's list, then every flop without a scan twin: DFFHQx4 has Q only,
# and the asynchronous and negative-edge flops have no SDFH counterpart.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# RTL
# Arrays stay registers: the SRAMs are macros, and a register array written
# through per-entry clock gates is a memory that memory_map cannot lower.
set slang_args [list --keep-hierarchy --ignore-assertions --no-implicit-memories --top $level]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Units are the level's own instances; they keep their boundary until the
# cell count by unit is written, everything below them is flattened.
set units [tee -q -s result.string select -list-mod $level/c:* %M A:blackbox %d]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}

# Generic synthesis and mapping without adder cells
# No extract_fa: FAx1 and HAxp5 are slow at SS, and the Kogge-Stone carry
# map keeps the packet-number and counter adders short.
# At the top, synth's steps run one by one so that every opt and wreduce
# gets -keepdc. A flop's power-up value then stays unknown, so no flop is
# merged with an equal one or cut to one bit of a register of copies, and
# each RTL register keeps a flop of its own: the sign-off rtl check found no
# partner for the reset synchronizer's merged copies (run 15). The channel,
# signed off without it, keeps synth's own script.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {$level eq "msec_top"} {
  set keepdc -keepdc
  yosys proc
  check
  flatten
  opt_expr -keepdc
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  fsm
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  memory -nomap
  opt_clean
  opt -fast -full -keepdc
  memory_map
  opt -full -keepdc
  techmap -map +/techmap.v -map $carry_map
  opt -fast -keepdc
} else {
  set keepdc {}
  synth -top $level -flatten -run :fine
  synth -top $level -run fine:check -noabc -extra-map $carry_map
}
chformal -remove
delete t:\$print
opt -purge {*}$keepdc

# Flops keep their RTL names
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0] {*}$dont_use_args
opt
setundef -zero

# Delay-oriented mapping at the slow corner
# map without a target maps for the least delay and recovers area off the
# critical paths; buffer, upsize and dnsize then size against the driver and
# load given here.
set constraints $out/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.9"
close $stream
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  {*}$liberty_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# Cell count by unit, before flattening
foreach file $macro_files {
  lappend liberty_args -liberty $file
}
tee -q -o $out/synth_units.txt stat {*}$liberty_args
set stream [open $out/synth_units.txt]
set text [read $stream]
close $stream
set stream [open $out/synth_units_summary.txt w]
puts $stream [format "%-44s %8s %10s" unit cells area_um2]
set module {}
foreach line [split $text \n] {
  if {[regexp {^=== (\S+) ===$} $line -> module]} continue
  if {$module ne {} && [regexp {^\s+(\d+)\s+(\S+) cells$} $line -> cells area]} {
    regsub {^[^$]*\$[^.]*\.} $module {} name
    puts $stream [format "%-44s %8d %10s" $name $cells $area]
    set module {}
  }
}
close $stream

setattr -mod -unset keep_hierarchy {*}$units
flatten
splitnets
opt_clean -purge

# Hardened blocks appear without parameters, as their views have none
foreach module $::env(BLACKBOXES) {
  set dumped [tee -q -s result.string dump $level/t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
    setparam -unset $name $level/t:$module
  }
}
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
