# ============================================================================
# settings.tcl : flow settings of the slice and the top
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    build/$level
set reports  $build/reports

if {$level ni {tme_slice tme_top}} {
  error "LEVEL must be tme_slice or tme_top, not $level"
}

file mkdir $reports

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform   $::env(FLOW_HOME)/platforms/asap7
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set site       asap7sc7p5t
set row_height 0.270
set site_width 0.054

# The first flavour gives the flops, taps and clock buffers. RVT stays in
# because the port driver of the constraints is BUFx2_ASAP7_75t_R.
set flavours {L R SL}

set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty of one corner (SS, TT or FF), every flavour
proc cell_libraries {corner} {
  global platform flavours
  set libraries {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libraries
}

# The detailed router left most of the slice's markers on a few complex
# cells whose pins it reaches badly (runs/r05), so they are kept out of
# synthesis and repair at both levels.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
  AO32x1_ASAP7* AO33x2_ASAP7* AO221x1_ASAP7* AND5x1_ASAP7* OR5x1_ASAP7* OA33x2_ASAP7*}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAM views are typical only, so one file serves every corner. The
# slice's abstract comes from its placed database up to the top's placement
# (views_placed) and from its routed one after.
set slice_views build/tme_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views build/tme_slice/$::env(SLICE_VIEWS)
}

if {$level eq "tme_slice"} {
  set macro_masters {fakeram_256x128 fakeram7_64x256}
} else {
  set macro_masters {fakeram7_64x256 fakeram7_256x32}
}

set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}
if {$level eq "tme_top"} {
  lappend macro_lefs $slice_views/tme_slice.lef
}

proc macro_libraries {corner} {
  global platform macro_masters level slice_views
  set libraries {}
  foreach master $macro_masters {
    lappend libraries $platform/lib/NLDM/$master.lib
  }
  if {$level eq "tme_top"} {
    lappend libraries $slice_views/tme_slice_$corner.lib
  }
  return $libraries
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func  constraints/$level.func.sdc
set sdc_shift constraints/$level.shift.sdc

# Inputs that the functional constraints leave without a delay: the resets,
# which carry a set_max_delay, and the scan clock, which is no clock there.
if {$level eq "tme_slice"} {
  set inputs_without_delay {}
} else {
  set inputs_without_delay {core_rst_n fab_rst_n scan_clk}
}

# ----------------------------------------------------------------------------
# Floorplan: slice
# ----------------------------------------------------------------------------

# Standard cells and taps over the core less the macros. The outline keeps the
# planned 136 x 95 um shape and takes its area from the synthesized cells,
# counted with their scan twins.
set slice_utilization 0.46
set slice_aspect      [expr {136.0 / 95.0}]
set slice_margin      0.540

# Each pair of macros faces one channel along the north edge: the bucket
# pair at the west end, where the bucket's ports are, and the staging pair
# at the east end. The same-bucket update runs from both bucket macros back
# into both, so its logic stays in the bucket channel. With the bucket pair
# at the two ends of the slice (R01 to R10), the update crossed about
# 130 um of staging logic and its way select left the router long nets
# (runs/r11). The backs of the two inner macros abut, so no cells are
# trapped between them.
set slice_macros {
  bucket_west  fakeram_256x128 *ways_low*   MY
  bucket_east  fakeram_256x128 *ways_high*  R0
  staging_west fakeram7_64x256 *stage_high* MY
  staging_east fakeram7_64x256 *stage_low*  R0
}
set slice_bucket_channel 28.0

# Standard cells keep this far (um, halo included) from the macro pin
# edges of the slice, so that the router can leave the M4 pins. The staging
# macros have one on every M4 track.
set slice_pin_keepout 5.0

# South edge, west to east. Narrow buses sit beside the 256-bit bus they
# travel with, and the clock enters near the middle. The pins take as many
# whole M5 tracks each as the edge allows, because the top's strip wiring
# crowds at a dense pin row. The row ends at the east clearance. The loads
# of line_data (mean x 88 um in R18) and of cand_rdata (110 to 156 um) and
# the drivers of store_data lie around the staging channel, so with the
# row centred line_data ran about 41 um and cand_rdata 35 um east along the
# pin row to their first cells, where the router left most of its markers
# (runs/r18). cand_rdata and store_data both meet the staging macros' read
# data, and they alternate bit by bit (a group in braces).
set slice_pin_layer M5
set slice_pin_track 0.048
set slice_pin_clear 2.0
set slice_pin_align east
set slice_pin_order {
  pointer_* retire_* line_bucket* line_tag* line_id* line_valid line_first
  line_credit result_*
  line_data*
  clk rst_n scan_en scan_in* scan_out*
  {cand_rdata* store_data*}
  cand_credit cand_rvalid cand_rentry* cand_rerror cand_rcredit
  cand_valid cand_entry* cand_pointer*
  store_valid store_first store_kind* store_inserted store_collision
  store_pointer* store_slot*
}

# ----------------------------------------------------------------------------
# Floorplan: top
# ----------------------------------------------------------------------------

# Slices in a row along the north edge, shared strip along the south edge.
# The channel between slices 1 and 2 carries the ingest bus. The outer two
# carry nothing, and at twice the macro halo they hold no rows.
set top_channels     {4.32 12.0 4.32}
set top_end_margin   5.0
set top_edge_margin  2.5
# The strip takes the height that the locked 132,000 um2 leaves over the
# slice row. At 59 um the compressor's match and the three 256-bit buses to
# slices 2 and 3 needed more horizontal tracks at one cut than the strip
# holds (runs/r28).
set top_strip        66.0
set top_margin       0.540

set top_slice_master  tme_slice
set top_slice_pattern u_slice*

# Free-list macro beside the fabric domain at the west end, pins east. Page
# buffer pair under the fourth slice, pins west, 10 um apart.
set top_fabric_width   30.0
set top_free_list      {fakeram7_256x32 *free* MY}
set top_page_buffer    {fakeram7_64x256 *low* *high* R0}
set top_page_gap       10.0

# Pins: ingest on M7 over the middle channel, store port on M5 along the
# south edge, control, clocks, resets and scan on the west edge. The read
# channels serve all four slices, so they sit under the middle channel. The
# write channels take the store bus, the page buffer rows and the
# descriptors, which end at the east, so they sit just west of the page
# buffer.
set top_north_layer  M7
set top_north_pitch  0.128
set top_south_layer  M5
set top_south_pitch  0.576
set top_west_layers  {M4 M6}
set top_north_order  {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast s_axis_tready}
set top_read_order  {
  m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rvalid m_axi_rready
  m_axi_arid* m_axi_araddr* m_axi_arvalid m_axi_arready
}
set top_write_order {
  m_axi_bresp* m_axi_bvalid m_axi_bready
  m_axi_awaddr* m_axi_awvalid m_axi_awready
  m_axi_wdata* m_axi_wvalid m_axi_wready
}
set top_west_order {
  scan_in* scan_out* scan_mode scan_en
  core_rst_n core_clk scan_clk fab_clk fab_rst_n
  ahb_hsel ahb_htrans ahb_hwrite ahb_hsize* ahb_haddr* ahb_hready
  ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata* irq
}

# The compressor is held to a region west of the page buffer during global
# placement. Spread through the strip, its match wiring met the slice buses
# and the store chain at one cut under slice 2 (runs/r28). Bands along the
# south edge and under the slices stay free for the port registers.
set top_compress_unit   u_compress
set top_compress_length 200.0
set top_compress_south  8.0
set top_compress_north  10.0

# Middle channel mouth: the channel's south 60 um holds no cells (soft), and
# the strip 20 um under it and 14 um to each side is placed at 50%. With the
# compressor's region alone, every overflow lay there, among 200 ingest
# registers and 400 repair buffers (runs/r28).
set top_mouth_clear   60.0
set top_mouth_depth   20.0
set top_mouth_side    14.0
set top_mouth_density 50

# Rows stop this far from every macro, which keeps the macro pins reachable.
set macro_halo 2.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# layer  width  spacing  pitch  offset
set grid_core {
  M5  0.120  0.072  5.40   0.300
  M6  0.288  0.096  5.40   0.513
}
set grid_top {
  M7  0.544  0.096  10.80  2.000
  M8  1.600  0.400  16.20  4.000
  M9  1.600  0.400  16.20  4.000
}

# Via arrays between thick straps keep the deck's cut spacing.
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains per clock domain, with the scan port index of each. A domain is
# named by the port of its functional clock.
if {$level eq "tme_slice"} {
  set scan_chains {clk {0 1 2 3}}
} else {
  set scan_chains {core_clk {16 17 18} fab_clk {19}}
}
set scan_bands 8

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$level eq "tme_slice"} {
  set top_routing_layer M6
} else {
  set top_routing_layer M7
}
set routing_adjustment 0.25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The slice places at 0.60, as does the top's placement that orders its
# scan chains. A top placed at 0.42 spread its cells over the
# whole strip, which raised the wire demand of its global route from 3.27
# to 3.81 million and its overflow from 20,831 to 51,937, and moved the
# mean register clock arrival from 720 to 858 ps (runs/r08). At 0.60 the
# top's cells west of the compressor's region stood at up to 68% of a 10 um
# bin, and at up to 82% after the tree and repair (runs/r29), where its
# detailed route did not converge. At 0.50 they stand at 57% at most, for
# 5% more wire (runs/r30).
set place_density     0.60
set top_place_density 0.50

# Legalization window, in microns as detailed_placement reads them. The
# narrow one serves where the rows have room; the wide one (2,000 sites by
# 400 rows, as first intended) only when the narrow one leaves a cell
# without a site.
set legalize_window      {30 6}
set legalize_window_wide {108 108}

# Routability-driven placement is off at both levels. The top's bus
# congestion sent it into runaway cell inflation (GPL-0305). The slice's
# R07 pass inflated nothing and ended short of its target, and with the
# macro pairs of R11 it inflated the cells by 71% and left 12 of them
# without a site (DPL-0036).
set place_routability 0

# Longer wires get repeaters even where no slew limit binds, such as the
# strip wires into a slice pin, whose model carries no limit. The length
# still spans the slice row, whose channels must hold the repeaters.
set max_wire_length 150

# Spare cells for the late changes: gates with tied inputs, and flops on the
# clock leaf and scan chain of a neighbour, near the logic each change
# touches (the bucket update in a slice, the registers at the top).
set spare_gates {
  NAND2x1_ASAP7_75t_R   6
  NOR2x1_ASAP7_75t_R    6
  INVx1_ASAP7_75t_R     6
  AND2x2_ASAP7_75t_R    4
  OR2x2_ASAP7_75t_R     4
  AOI22x1_ASAP7_75t_R   4
  OAI22x1_ASAP7_75t_R   4
  XOR2x1_ASAP7_75t_R    2
  XNOR2x1_ASAP7_75t_R   2
  BUFx2_ASAP7_75t_R     4
}
set spare_flop SDFHx1_ASAP7_75t_L
if {$level eq "tme_slice"} {
  set spare_sites {u_bucket.* 4}
} else {
  set spare_sites {u_regs.* 4 u_retire.* 2}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M5
# (19 ohm/um).
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
# No BUFx4: in R11c the leaves that failed the clock slew limit at TT
# (75.5 ps against 60 on 11 pins) were BUFx4 leaves under slot clock gates,
# each driving 13 flops spread over 34 by 20 um (runs/r11).
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hold repair works to this margin at FF (ps), which leaves room for the
# difference between a level's own timing and flat timing. Most scan links
# join neighbouring flops directly, so hold buffers may reach 40% of the
# cells.
set hold_margin         8
set hold_buffer_percent 40
set setup_margin        0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

proc read_libraries {corner} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach library [concat [cell_libraries $corner] [macro_libraries $corner]] {
    read_liberty $library
  }
}

# An abstract whose obstructions cover the whole outline on every layer.
# Bloated to the shapes of each stage they stopped short of the edges by
# different amounts in the placed and routed abstracts (runs/r09), and the
# top is laid out with the first and signed off with the second.
proc write_outline_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] [microns [$die yMax]]]
  set file [open $path]
  set text [read $file]
  close $file
  set obstructions [string first "\n  OBS\n" $text]
  if {$obstructions < 0} {
    error "no OBS section in $path"
  }
  set head [string range $text 0 $obstructions]
  set tail [string range $text [expr {$obstructions + 1}] end]
  set count [regsub -all -line {^(\s+)RECT .*;$} $tail "\\1$outline" tail]
  if {$count == 0} {
    error "no obstruction rectangle in $path"
  }
  set file [open $path w]
  puts -nonewline $file $head$tail
  close $file
  puts "obstructions set to the outline on $count layers"
}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# A constraint that names nothing or a unit that differs from the Liberty
# stops the flow.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {source $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp -line {^.*(WARNING|ERROR) STA.*$} $log line]} {
    error "$sdc: $line"
  }
}

# Every endpoint constrained, one clock per register, no loop, and a delay
# on every output and on every input but the asynchronous ones.
proc check_constraints {} {
  global inputs_without_delay
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks -no_input_delay -no_output_delay
  set log [utl::redirectStringEnd]
  set faults {}
  set section ""
  foreach line [split $log "\n"] {
    if {[string match "*missing set_input_delay*" $line]} {
      set section inputs
      continue
    }
    if {$section eq "inputs" && [regexp {^\s+(\S+)$} $line -> port]} {
      if {$port ni $inputs_without_delay} {
        lappend faults "input $port has no delay"
      }
      continue
    }
    set section ""
    if {[string trim $line] ne ""} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "check_setup found faults"
  }
  puts "check_setup: clean"
}

# Every supply pin of every instance on a supply net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  puts "supply pins: all connected"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Detailed placement in the narrow window, and in the wide one when that
# fails; the log says which.
proc legalize {} {
  global legalize_window legalize_window_wide
  if {[catch {detailed_placement -max_displacement $legalize_window} message]} {
    puts "legalization in $legalize_window um failed ($message); again in $legalize_window_wide um"
    detailed_placement -max_displacement $legalize_window_wide
  } else {
    puts "legalization in $legalize_window um"
  }
}

# ----------------------------------------------------------------------------
# Scan chains as stitched
# ----------------------------------------------------------------------------

# The flop that a flop's output alone feeds, at its D pin, through at most
# three gates that each drive one load (an inverter and a reset gate in a
# synchronizer). Empty when there is none.
proc shift_partner {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth <= 3} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    set master [$next getMaster]
    if {[regexp {^(SDFH|DFFASRHQN)} [$master getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
    }
    if {[$master isBlock]} { return "" }
    set outputs {}
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $outputs] != 1} { return "" }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port of the functional clock behind a clock pin, through buffers,
# inverters, clock gates and the scan clock multiplexer (its A1 input).
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG*    { set pin CLK }
      AO22*   { set pin A1 }
      BUF*    -
      INV*    -
      HB*     { set pin A }
      default { error "clock of [[$iterm getInst] getName] passes $master [$inst getName]" }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

# The second stage of a synchronizer whose first stage is this flop: a reset
# synchronizer flop, or one whose D cone (three gates deep) holds a flop of
# another clock. Empty for any other flop.
proc first_stage_partner {flop} {
  set partner [shift_partner $flop]
  if {$partner eq ""} { return "" }
  if {[string match DFFASRHQN* [[$flop getMaster] getName]]} { return $partner }
  set clock [clock_root [$flop findITerm CLK]]
  set front [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]} {
        if {[clock_root [$inst findITerm CLK]] ne $clock} { return $partner }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
      }
    }
    set front $next
  }
  return ""
}

# What a scan net shifts into: SI pins, reset synchronizer D pins, chain pins
# of a slice and scan_out ports, through buffers and inverters and at most
# one other gate (the synchronizer's own scan mux).
proc scan_targets {net} {
  set targets {}
  set front [list $net 0]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front net gates]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend targets [list port $index]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend targets [list block $inst $index]
        }
      } elseif {[string match SDFH* $master]} {
        if {$pin eq "SI"} { lappend targets [list flop $inst] }
      } elseif {[string match DFFASRHQN* $master]} {
        if {$pin eq "D"} { lappend targets [list flop $inst] }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend front [[$inst findITerm Y] getNet] $gates
      } elseif {$gates == 0 && ![string match TIE* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend front [$out getNet] 1 }
        }
      }
    }
  }
  return $targets
}

# Follows every chain from its scan_in port, checks that it ends on its own
# scan_out and that every flop lies on one chain, and writes the order.
proc report_chains {} {
  global build reports
  set block [ord::get_db_block]
  set listing [open $build/scan_chains.txt w]
  set summary [open $reports/scan.rpt w]
  set total 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set members {}
    set length 0.0
    set last ""
    while 1 {
      set targets [scan_targets $net]
      if {[llength $targets] != 1} {
        error "chain $index forks or stops after [llength $members] elements: $targets"
      }
      lassign [lindex $targets 0] kind target pin
      if {$kind eq "port"} {
        if {$target != $index} {
          error "chain $index ends on scan_out\[$target\]"
        }
        break
      }
      if {$kind eq "block"} {
        lappend members "[$target getName]/chain$pin"
        set net [[$target findITerm "scan_out\[$pin\]"] getNet]
      } else {
        lappend members [$target getName]
        set net [[$target findITerm QN] getNet]
        incr total
      }
      lassign [$target getLocation] x y
      if {$last ne ""} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
      if {[llength $members] > 100000} {
        error "chain $index loops"
      }
    }
    set position [dict create]
    set i 0
    foreach member $members {
      dict set position $member $i
      incr i
    }
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL"} continue
      set partner [first_stage_partner $inst]
      if {$partner eq ""} continue
      if {![dict exists $position [$partner getName]] ||
          [dict get $position [$partner getName]] != [dict get $position $member] + 1} {
        error "chain $index separates $member from [$partner getName], which it feeds alone"
      }
    }
    puts $listing "chain $index [llength $members]"
    foreach member $members {
      puts $listing "  $member"
    }
    puts $summary [format "chain %-3d %6d elements  %8.0f um  %s ... %s" $index [llength $members] \
      [ord::dbu_to_microns [expr {int($length)}]] [lindex $members 0] [lindex $members end]]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]} { incr flops }
  }
  puts $summary "flops on chains $total of $flops"
  close $listing
  close $summary
  puts [exec cat $reports/scan.rpt]
  if {$total != $flops} {
    error "$flops flops, $total on chains"
  }
}

# ----------------------------------------------------------------------------
# Corners after placement
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF, repaired together from the tree on.
proc read_corners {} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach library [concat [cell_libraries $corner] [macro_libraries $corner]] {
      read_liberty -corner $corner $library
    }
  }
}

# Port budgets count from the built tree, so the constraints are read again
# once it stands.
proc read_constraints_after_tree {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
