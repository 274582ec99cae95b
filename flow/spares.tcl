# Spare-cell modules

# Place one module of spare cells at its grid point
# The flops fill the lower row and the gates and ties the upper one. The cells are FIRM, so the
# legalizer moves the placed logic off them and they stay on the grid. Gate inputs and flop data
# are tied low and flop resets high, with at most SPARE_TIE_FANOUT loads on a tie cell. The flops
# take their clock from the core_clk root and their enable from scan_en, so they join a core_clk
# chain when the chains are stitched.
proc spare_module {block name x y cells clock_net scan_enable_net} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set origin_x [expr {round($x * $dbu)}]
  set origin_y [expr {round($y * $dbu)}]
  set lower ""
  set upper ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $origin_x || [$box xMax] <= $origin_x} {
      continue
    }
    if {[$box yMin] == $origin_y} {
      set lower $row
    }
  }
  if {$lower eq ""} {
    error "spares: no row at ($x, $y) for $name"
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $origin_x && [$box xMax] > $origin_x && [$box yMin] == [[$lower getBBox] yMax]} {
      set upper $row
    }
  }
  if {$upper eq ""} {
    error "spares: no second row above ($x, $y) for $name"
  }

  # Cells in their rows
  set made [dict create]
  set cursor [dict create lower $origin_x upper $origin_x]
  foreach {function master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set level [expr {[$master isSequential] ? "lower" : "upper"}]
    set row [expr {$level eq "lower" ? $lower : $upper}]
    set inst [odb::dbInst_create $block $master "${name}_$function"]
    $inst setOrient [$row getOrient]
    $inst setLocation [dict get $cursor $level] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict set cursor $level [expr {[dict get $cursor $level] + [$master getWidth]}]
    dict set made $function $inst
  }

  # Tie nets
  set low_loads {}
  set high_loads {}
  dict for {function inst} $made {
    set master [$inst getMaster]
    if {[string match *tie* [$master getName]] || [$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {[$master isSequential]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $scan_enable_net
      lappend low_loads [$inst findITerm D]
      lappend high_loads [$inst findITerm RESET_B]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_loads $iterm
      }
    }
  }
  set ties [list tielo L_LO $low_loads tiehi L_HI $high_loads]
  foreach {kind pin loads} $ties {
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first $::env(SPARE_TIE_FANOUT)} {
      set tie [dict get $made "$kind$index"]
      set net [odb::dbNet_create $block "${name}_${kind}_net$index"]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
        $iterm connect $net
      }
      incr index
    }
    if {[dict exists $made "$kind$index"]} {
      error "spares: $name has more $kind cells than loads need"
    }
  }
  return [dict values $made]
}

# Place every module of the plan and protect its gates and ties
proc spare_insert {block modules cells} {
  set clock_net [[$block findBTerm core_clk] getNet]
  set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  set protected {}
  set count 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach module $modules {
    lassign $module name x y
    foreach inst [spare_module $block $name $x $y $cells $clock_net $scan_enable_net] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
      if {![$master isSequential]} {
        lappend protected [$inst getName]
      }
    }
  }

  # Keep every repair off the gates and ties
  # The flops stay free, because the clock tree builder stops on a flop that it may not touch.
  set_dont_touch [get_cells $protected]
  set_dont_touch [get_nets "$::env(SPARE_PREFIX)*_net*"]
  puts [format "spares: %d modules, %d cells, %.0f um2, %d gates and ties held from repair" \
    [llength $modules] $count $area [llength $protected]]
}
