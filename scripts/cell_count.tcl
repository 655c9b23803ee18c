# cell counts and threshold mix of both levels

set repo [file normalize [file join [file dirname [info script]] ..]]
namespace eval pair [list source [file join $repo flow pcs_lane_pair settings.tcl]]
namespace eval top [list source [file join $repo flow threadfin_pcs settings.tcl]]
set platform [file join $::env(FLOW_HOME) platforms asap7]

# limit of the specification (Threadfin-PCS specification, Test)
set slvt_limit 0.32

# Fill and decap cells (LEF class CORE SPACER), end caps and covers are physical only and are
# not counted. Taps, ties, buffers and clock cells are standard cells like any other.
set physical_only {CORE_SPACER ENDCAP* COVER*}

set failed 0
set verdicts {}

proc verdict {name ok detail} {
  global failed verdicts
  if {!$ok} {
    incr failed
  }
  lappend verdicts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

proc grouped {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

proc share {part whole} {
  return [expr {$whole ? double($part) / $whole : 0.0}]
}

# one level's database, or a DEF with the kit's LEFs and any in PAIR_LEF
proc open_level {path} {
  global platform
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    odb::read_lef $db [file join $platform lef asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
      odb::read_lef $db [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    odb::read_lef $db [file join $platform lef fakeregfile_128x64.lef]
    if {[info exists ::env(PAIR_LEF)]} {
      odb::read_lef $db $::env(PAIR_LEF)
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

# counts of one level: cells, taps, ties, buffers, clock, L, R, SL, fill, and macros by master
proc count_level {block} {
  global physical_only
  set counts [dict create cells 0 taps 0 ties 0 buffers 0 clock 0 L 0 R 0 SL 0 fill 0]
  set macros [dict create]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr macros $name
      continue
    }
    set physical 0
    foreach pattern $physical_only {
      if {[string match $pattern $type]} {
        set physical 1
      }
    }
    if {$physical} {
      dict incr counts fill
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      lappend unknown $name
      continue
    }
    dict incr counts cells
    dict incr counts $flavour
    if {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
      dict incr counts ties
    } elseif {[string match ICG* $name] || ([regexp {^(BUF|HB|INV|CKINV)} $name] && [on_clock $inst])} {
      dict incr counts clock
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
  }
  return [list $counts $macros [lsort -unique $unknown]]
}

# a buffer or inverter whose input is on a clock net
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# both levels
foreach {level path} [list pair $::env(PAIR_DB) top $::env(TOP_DB)] {
  if {[catch {set block($level) [open_level $path]} message]} {
    puts "FAIL read: $path can't be read: $message"
    exit 1
  }
  set expected [set ${level}::design]
  if {[$block($level) getName] ne $expected} {
    verdict read 0 "$path holds [$block($level) getName], not $expected"
  }
  lassign [count_level $block($level)] counts($level) macros($level) unknown
  if {[llength $unknown]} {
    verdict masters 0 "$path has cells of no known threshold voltage: [join [lrange $unknown 0 4] {, }]"
  }
}

# all levels: the top's own cells and every copy of the partition
set copies [expr {[dict exists $macros(top) $pair::design] ? [dict get $macros(top) $pair::design] : 0}]
set counts(copies) [dict create]
set counts(all) [dict create]
dict for {key value} $counts(pair) {
  dict set counts(copies) $key [expr {$copies * $value}]
  dict set counts(all) $key [expr {$copies * $value + [dict get $counts(top) $key]}]
}
set macros(copies) [dict create]
dict for {name value} $macros(pair) {
  dict set macros(copies) $name [expr {$copies * $value}]
}
set macros(all) $macros(copies)
dict for {name value} $macros(top) {
  if {$name ne $pair::design} {
    dict incr macros(all) $name $value
  }
}

# table
set rows [list pair $pair::design top "$top::design own" copies "$copies x $pair::design" all "all levels"]
set lines {}
lappend lines "$pair::design from $::env(PAIR_DB)"
lappend lines "$top::design from $::env(TOP_DB)"
lappend lines "Standard cells include taps, ties, buffers and clock cells. Fill and decap cells (CORE SPACER) are not counted."
lappend lines "Clock cells are the clock gates, and the buffers and inverters driven from a clock net."
lappend lines ""
lappend lines [format "%-24s %9s %7s %5s %8s %6s %7s %7s %7s  %s" level cells taps ties buffers clock LVT RVT SLVT macros]
foreach {key label} $rows {
  set total [dict get $counts($key) cells]
  set shares {}
  foreach flavour {L R SL} {
    lappend shares [format %.1f%% [expr {100 * [share [dict get $counts($key) $flavour] $total]}]]
  }
  set blocks {}
  dict for {name value} $macros($key) {
    lappend blocks "$value $name"
  }
  lappend lines [format "%-24s %9s %7s %5s %8s %6s %7s %7s %7s  %s" $label [grouped $total] \
    [grouped [dict get $counts($key) taps]] [grouped [dict get $counts($key) ties]] \
    [grouped [dict get $counts($key) buffers]] [grouped [dict get $counts($key) clock]] {*}$shares \
    [expr {[llength $blocks] ? [join $blocks ", "] : "none"}]]
}
lappend lines ""
lappend lines "not counted: [grouped [dict get $counts(pair) fill]] fill and decap cells in $pair::design,\
  [grouped [dict get $counts(top) fill]] in $top::design"

# sign-off's own figure, quoted as it stands
set figure "no sign-off report (TOP_SIGNOFF not set)"
if {[info exists ::env(TOP_SIGNOFF)]} {
  set report [file join $::env(TOP_SIGNOFF) report.json]
  if {![file exists $report]} {
    set figure "no sign-off report at $report"
  } else {
    package require json
    set channel [open $report]
    set content [json::json2dict [read $channel]]
    close $channel
    if {[dict exists $content figures all_levels_cells]} {
      set figure "[grouped [dict get $content figures all_levels_cells]] (signoff's all_levels_cells, $report)"
    } else {
      set figure "no all_levels_cells figure in $report"
    }
  }
}
lappend lines "sign-off: $figure"

# verdicts
foreach {key label} $rows {
  if {$key eq "copies"} {
    continue
  }
  set total [dict get $counts($key) cells]
  set slvt [share [dict get $counts($key) SL] $total]
  verdict "slvt $label" [expr {$total > 0 && $slvt <= $slvt_limit}] [expr {$total ? [format "%.1f%% of %s cells (limit %.0f%%)" \
    [expr {100 * $slvt}] [grouped $total] [expr {100 * $slvt_limit}]] : "no cells counted"}]
}
verdict partitions [expr {$copies > 0}] "$top::design holds $copies copies of $pair::design"

lappend lines "" {*}$verdicts "$failed failed"
puts [join $lines \n]
if {[info exists ::env(COUNT_REPORT)]} {
  file mkdir [file dirname $::env(COUNT_REPORT)]
  set channel [open $::env(COUNT_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
if {$failed} {
  exit 1
}
