set corners {slow fast}
source flow/platform.tcl
read_db $::env(BASE)/place.odb
read_sdc $::env(SDC)
source flow/design.tcl

# clock wires are estimated on M5, where the trunk and taps run
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins leave the clock before the tree is built, so that the tree builder does not give them a tree of
# their own far ahead of the registers. Each is hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}
puts "clock: [llength $srams] SRAM clock pins taken off the clock"

# payload columns and their channels, from the bank B macros
set columns {}
foreach inst $srams {
    if {[string match *u_bank_b* [$inst getName]]} {
        set box [$inst getBBox]
        lappend columns [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
    }
}
set columns [lsort -real -index 0 $columns]
set band_top [lindex $columns 0 2]
set columns_west [lindex $columns 0 0]
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > 5.0} {
        lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    }
}
set core [$block getCoreArea]
set core_east [microns [$core xMax]]
puts "clock: band top at $band_top um, channels at [lmap x $channels {format %.1f $x}] um"

# halves along the longer side until each part has at most limit loads
proc split_loads {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {list $iterm {*}[pin_location $iterm]}]
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}

# The tree is built in SLVT, gates included. In LVT the spines were reached after 170 ps at the slow corner and the
# latest trees missed the 350 ps insertion limit by 50 ps.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Clock gates whose registers spread along the row are copied, each copy on the same enable and placed amid its
# own part of the registers. One payload gate over every channel took three levels of buffers below it, and
# every other tree was padded to meet that. Copies of the compact gates only loaded the spines further.
set gate_copy_above 256
set gate_copy_span 100.0
set gate_copy_loads 160
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $gate_copy_above} {
        continue
    }
    set xs [lsort -real [lmap iterm $loads {lindex [pin_location $iterm] 0}]]
    if {[lindex $xs end] - [lindex $xs 0] < $gate_copy_span} {
        continue
    }
    set parts [split_loads $loads $gate_copy_loads]
    foreach part $parts index [lsearch -all $parts *] {
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
            [$gate findITerm GCLK] connect $net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $part {
            lassign [pin_location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $gate setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $part]}]] \
            [ord::microns_to_dbu [expr {$sum_y / [llength $part]}]]
        $gate setPlacementStatus PLACED
    }
    puts "clock: gate [$inst getName] copied, [llength $loads] registers in parts of [lmap part $parts {llength $part}]"
}

# port registers: those that take an ingress or egress input, or drive an output; behind a clock gate, the gate
proc clock_load {pin} {
    if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst_name]} {
        return ""
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    set clock_iterm [$inst findITerm CLK]
    set driver ""
    foreach iterm [[$clock_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        return [$driver findITerm CLK]
    }
    return $clock_iterm
}

set ingress_ports [get_ports {in_tdata[*] in_tpar[*] in_tkeep[*] in_tlast in_tvalid in_tdesc[*]}]
set ingress_pins [concat [get_fanout -from $ingress_ports -endpoints_only] [get_fanin -to [get_ports in_tready] -startpoints_only]]
set egress_pins [concat [get_fanin -to [get_ports {out_tdata[*] out_tpar[*] out_tkeep[*] out_tlast out_tvalid}] -startpoints_only] \
    [get_fanout -from [get_ports out_tready] -endpoints_only]]
set port_loads {}
foreach {side pins} [list west $ingress_pins east $egress_pins] {
    foreach pin $pins {
        set load [clock_load $pin]
        if {$load ne "" && [$load getNet] eq $clock_net} {
            dict set port_loads $load $side
        }
    }
}

# Sort the clock loads: port registers to their side, the rest to the tap of their column channel, or of their
# stretch of the band. The header window west of the columns has two taps of its own. Clock gates hang straight on
# a spine or a port branch, one level above the taps, because the gate and its own subtree take about as long as
# a tap.
set band_taps 5
set band_step [expr {($core_east - $columns_west) / $band_taps}]
set groups {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set side [expr {[dict exists $port_loads $iterm] ? [dict get $port_loads $iterm] : ""}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates $iterm $side
        continue
    }
    if {$side ne ""} {
        dict lappend groups port_$side $iterm
        continue
    }
    lassign [pin_location $iterm] x y
    if {$x < $columns_west} {
        dict lappend groups window_[expr {$y < $band_top ? "south" : "north"}] $iterm
        continue
    }
    if {$y > $band_top - 5.4} {
        set nearest 0
        foreach channel $channels index [lsearch -all $channels *] {
            if {abs($x - $channel) < abs($x - [lindex $channels $nearest])} {
                set nearest $index
            }
        }
        dict lappend groups channel_$nearest $iterm
        continue
    }
    set bin [expr {min($band_taps - 1, int(($x - $columns_west) / $band_step))}]
    dict lappend groups band_$bin $iterm
}
foreach name [lsort [dict keys $groups]] {
    puts "clock: group $name [llength [dict get $groups $name]] loads"
}
puts "clock: [dict size $gates] clock gates"

# a clock gate counts with its registers
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set weight 1
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set weight [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        }
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        incr count $weight
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc place_buffer {name loads location {cell BUFx12f_ASAP7_75t_SL}} {
    regsub -all {[^A-Za-z0-9_]+} $name _ name
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name]
    return [[ord::get_db_block] findInst [get_full_name $inst]]
}

proc input_of {inst} {
    $inst findITerm A
}

proc output_net {inst} {
    [$inst findITerm Y] getNet
}

# taps at the channel mouths, mid-height in the band clear of the template macros, and amid their registers
# in the header window
set trunk_y [expr {$band_top - 20.0}]
set heads {}
foreach name [lsort [dict keys $groups]] {
    set loads [dict get $groups $name]
    lassign [centroid $loads] x y
    if {[string match channel_* $name]} {
        set location [list [lindex $channels [string range $name 8 end]] [expr {$band_top - 3.0}]]
    } elseif {[regexp {^(port|window)_} $name]} {
        set location [list $x $y]
    } else {
        set location [list $x $trunk_y]
    }
    dict set heads $name [place_buffer clk_tap_$name $loads $location BUFx4_ASAP7_75t_SL]
}

# Port branches: both groups hang from one hub near mid-die, through two buffers each, and the hub stands
# where the two branches are of equal length.
set port_ends {}
foreach side {west east} {
    set loads [dict get $groups port_$side]
    dict for {iterm gate_side} $gates {
        if {$gate_side eq $side} {
            lappend loads $iterm
        }
    }
    dict set port_ends $side [centroid $loads]
}
lassign [dict get $port_ends west] west_x west_y
lassign [dict get $port_ends east] east_x east_y
set hub_x [expr {($west_x + $east_x) / 2 + (abs($east_y - $trunk_y) - abs($west_y - $trunk_y)) / 2}]
set port_buffers {}
foreach side {west east} {
    lassign [dict get $port_ends $side] end_x end_y
    set loads [list [input_of [dict get $heads port_$side]]]
    dict for {iterm gate_side} $gates {
        if {$gate_side eq $side} {
            lappend loads $iterm
        }
    }
    set near [place_buffer clk_port_${side}_2 $loads \
        [list [expr {$hub_x + ($end_x - $hub_x) * 2 / 3}] [expr {$trunk_y + ($end_y - $trunk_y) * 2 / 3}]]]
    set far [place_buffer clk_port_${side}_1 [list [input_of $near]] \
        [list [expr {$hub_x + ($end_x - $hub_x) / 3}] [expr {$trunk_y + ($end_y - $trunk_y) / 3}]]]
    lappend port_buffers $far $near
}
puts [format "clock: hub at %.1f, %.1f um; port groups at %.1f, %.1f and %.1f, %.1f um" \
    $hub_x $trunk_y $west_x $west_y $east_x $east_y]

# Spines: two on each side of the hub, an inner and an outer one, each over half of the taps and the other clock
# gates on its side. With one spine a side, its net spread over 120 um, and the taps at its ends came 50 to 80 ps
# after its driver.
set spines {}
foreach side {west east} {
    set side_loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $port_buffers} {
            continue
        }
        lassign [pin_location $iterm] x y
        if {($side eq "west") == ($x < $hub_x)} {
            lappend side_loads [list $iterm $x]
        }
    }
    set side_loads [lmap load [lsort -real -index 1 $side_loads] {lindex $load 0}]
    if {$side eq "west"} {
        set side_loads [lreverse $side_loads]
    }
    set half [expr {[llength $side_loads] / 2}]
    foreach part {inner outer} loads [list [lrange $side_loads 0 [expr {$half - 1}]] [lrange $side_loads $half end]] {
        lassign [centroid $loads] x y
        lappend spines [place_buffer clk_spine_${side}_$part $loads [list $x $trunk_y] BUFx16f_ASAP7_75t_SL]
    }
}

# The hub, and the root beside the clock pin in the southwest corner. A trunk stop halfway between them cost
# 30 ps more than the wire it drove.
set hub_inst [place_buffer clk_hub [concat [lmap spine $spines {input_of $spine}] \
    [list [input_of [lindex $port_buffers 0]] [input_of [lindex $port_buffers 2]]]] [list $hub_x $trunk_y] BUFx16f_ASAP7_75t_SL]
set root [place_buffer clk_root [list [input_of $hub_inst]] {6.0 6.0} BUFx16f_ASAP7_75t_SL]

# the trunk stays as placed; its nets get double width and spacing
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets [list [$clock_net getName]]
foreach inst [concat $root $hub_inst $port_buffers $spines] {
    set_dont_touch [get_cells [$inst getName]]
    lappend trunk_nets [[output_net $inst] getName]
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# Trunk nets on M6 and M7, by the router's own setting. Without it the latest tree came 60 ps later.
source tools/clock_trunk.tcl
detailed_placement

# trees below the taps, the gates and reg_clk
set tree_nets {}
dict for {name inst} $heads {
    lappend tree_nets [[output_net $inst] getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL -apply_ndr none -max_skew 30 -sink_clustering_size 48

# SRAM clock pins: one tap for the macros of each channel and one for the template macros, each on the spine of
# its side and balanced against the registers below
set sram_groups {}
foreach inst $srams {
    set iterm [$inst findITerm clk]
    lassign [pin_location $iterm] x y
    if {[string match u_template* [$inst getName]]} {
        dict lappend sram_groups template $iterm
        continue
    }
    set nearest 0
    foreach channel $channels index [lsearch -all $channels *] {
        if {abs($x - $channel) < abs($x - [lindex $channels $nearest])} {
            set nearest $index
        }
    }
    dict lappend sram_groups sram_$nearest $iterm
}
dict for {name iterms} $sram_groups {
    lassign [centroid $iterms] x y
    set spine [lindex $spines 0]
    foreach candidate $spines {
        lassign [lmap value [$candidate getLocation] {microns $value}] spine_x
        lassign [lmap value [$spine getLocation] {microns $value}] best_x
        if {abs($spine_x - $x) < abs($best_x - $x)} {
            set spine $candidate
        }
    }
    foreach iterm $iterms {
        $iterm connect [output_net $spine]
    }
    dict set heads $name [place_buffer clk_tap_$name $iterms [list $x $y] BUFx12f_ASAP7_75t_SL]
    puts "clock: [llength $iterms] SRAM clock pins on tap $name"
}

# Balance. Each tap or gate whose registers' mean arrival is early gets a chain of small buffers in front.
set ::clock_tree_built 1
source flow/modes.tcl

# registers below a net, a sample of 40 spread over the whole tree
proc tree_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^BUF} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string equal -nocase [[$iterm getMTerm] getName] CLK]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set step [expr {max(1, [llength $found] / 40)}]
    set sample {}
    for {set index 0} {$index < [llength $found]} {incr index $step} {
        lappend sample [lindex $found $index]
    }
    return $sample
}

proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
        if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

# padding goes in front of a tap, or of a gate's clock pin
set anchors {}
dict for {name inst} $heads {
    dict set anchors [input_of $inst] [tree_registers [output_net $inst]]
}
dict for {iterm side} $gates {
    dict set anchors $iterm [tree_registers [[[$iterm getInst] findITerm GCLK] getNet]]
}
# A pad takes about 25 ps at the slow corner and 15 at the fast one. Each tree gets the pads that bring it
# nearest the latest at both corners without passing it at either, because wire delay, unlike cell delay, does
# not scale with the corner. Steps of 20 and 12 ps overshot, and the latest tree grew 27 ps in the rounds.
set pad_steps {slow 25.0 fast 15.0}
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set counts {}
    foreach corner {slow fast} {
        set arrivals {}
        dict for {anchor pins} $anchors {
            dict set arrivals $anchor [mean_arrival $pins $corner]
        }
        set target [tcl::mathfunc::max {*}[dict values $arrivals]]
        if {$round == 1} {
            foreach {anchor arrival} [lsort -stride 2 -index 1 -real -decreasing $arrivals] {
                puts [format "clock: tree at %s, mean arrival %.1f ps at the %s corner" \
                    "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]" $arrival $corner]
            }
        }
        dict for {anchor arrival} $arrivals {
            set count [expr {int(($target - $arrival) / [dict get $pad_steps $corner])}]
            if {![dict exists $counts $anchor] || $count < [dict get $counts $anchor]} {
                dict set counts $anchor $count
            }
        }
        puts [format "clock: balance round %d, latest tree %.1f ps at the %s corner" $round $target $corner]
    }
    set padded 0
    dict for {anchor count} $counts {
        set location [lmap value [[$anchor getInst] getLocation] {microns $value}]
        for {set pad 0} {$pad < $count} {incr pad} {
            place_buffer clk_pad [list $anchor] $location BUFx4_ASAP7_75t_L
            incr padded
        }
    }
    puts "clock: $padded buffers added"
    if {!$padded} {
        break
    }
}
detailed_placement

# timing repair on the built tree, at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
write_db $::env(BASE)/cts.odb

set reports $::env(BASE)/reports
file mkdir $reports
report_clock_latency -clock clk > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold.rpt
puts [format "cts: setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
