# eco/free_pins.tcl: DATABASE with the wires of the nets on PINS removed,
# written to OUT (eco/route_retry.sh). Each line of PINS names one pin as
# the router's DRT-1231 message does.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set stream [open $::env(PINS)]
set names [split [string trim [read $stream]] \n]
close $stream
set freed 0
foreach name $names {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 146 "$name names no pin on a net"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr freed
  }
}
if {!$freed} {
  utl::error FLW 147 "no pin of $::env(PINS) is on a net with a wire"
}
utl::info FLW 148 "$freed nets lose their wires"
write_db $::env(OUT)
