# Kept as a record; it runs nowhere now. At commits 11a17ca and 22b5412 it
# was the clock step of the second threshold-voltage round, for the clock
# buffer that the flat-timing round's move step moved then
# (eco_flat_clock_buffer_move.tcl beside this file); the round's choice of
# moves now keeps clock pins off nets with a long clock wire, and no buffer
# moves.
#
# Clock step of the second threshold-voltage round, on the flat-timing
# round's routed layout. The flat-timing round moves a clock buffer that
# stands far from all its loads to the middle of them (eco_flat.tcl), so its
# long wire then hangs on the buffer that drives its input. On run
# make-signoff-11 that driver was clk_delay_130, a BUFx2 of the LVT flavour:
# the registers below the moved buffer were clocked about 20 ps later than
# before the move, and four of the top's port registers among them missed
# sign-off's port skew limit at the slow corner by 0.3 ps (47.36 ps against
# 47.05 ps). Each moved buffer and the driver of its input net take the
# SLVT flavour of their cell. The kit draws the three flavours alike but
# for the implant, so no wire moves and no route follows.
#
# Environment:
#   TOP_BUILD            the top's build folder
#   TOP_CLOCK_VT_IN      routed database (in TOP_BUILD, without .odb)
#   TOP_CLOCK_VT_OUT     database to write (in TOP_BUILD, without .odb)
#   TOP_CLOCK_VT_MOVES   the flat-timing round's move step log, whose
#                        "eco flat: clock buffer NAME of NET moved" lines
#                        name the moved buffers
set build $::env(TOP_BUILD)
read_db $build/$::env(TOP_CLOCK_VT_IN).odb
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set block [ord::get_db_block]

set file [open $::env(TOP_CLOCK_VT_MOVES)]
set log [read $file]
close $file
# the move step's summary line, so that a log of another step or a cut log
# does not pass as "no buffer moved"
if {![regexp -line {^eco flat: \d+ repeaters placed, (\d+) clock buffers moved} $log -> count]} {
  error "eco clock vt: no summary line of the move step in $::env(TOP_CLOCK_VT_MOVES)"
}
set moved [regexp -all -inline -line {^eco flat: clock buffer (\S+) of \S+ moved} $log]
set names [lmap {line name} $moved {set name}]
if {[llength $names] != $count} {
  error "eco clock vt: the move step moved $count clock buffers and names [llength $names]"
}

# the SLVT flavour of a cell: same name with the _SL suffix
proc to_slvt {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    error "eco clock vt: [$inst getName] is $master, not a cell of the kit"
  }
  if {$vt eq "SL"} {
    puts "eco clock vt: [$inst getName] is $master already"
    return 0
  }
  set target [[ord::get_db] findMaster ${stem}SL]
  if {$target eq "NULL"} {
    error "eco clock vt: no cell ${stem}SL"
  }
  if {![$inst swapMaster $target]} {
    error "eco clock vt: [$inst getName] does not take ${stem}SL"
  }
  puts "eco clock vt: [$inst getName] from $master to ${stem}SL"
  return 1
}

set swaps 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco clock vt: no instance $name"
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "eco clock vt: $name has no connected input A"
  }
  set drivers {}
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "eco clock vt: the input net of $name has [llength $drivers] drivers"
  }
  incr swaps [to_slvt $inst]
  incr swaps [to_slvt [lindex $drivers 0]]
}
puts "eco clock vt: [llength $names] moved clock buffers, $swaps cells to SLVT"
write_db $build/$::env(TOP_CLOCK_VT_OUT).odb
