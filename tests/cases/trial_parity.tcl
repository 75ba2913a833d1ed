# -----------------------------------------------------------------------------
# trial_parity.tcl
# Parity trees on spare cells for the metal trial
# -----------------------------------------------------------------------------

# Exclusive-or of two nets into a new net, in whichever form stands nearest
# the pair: xor2, mux2 with an inverter, nand2 into o21a, or nor2 into a21o
# with an inverter. Each cluster holds one of each, so it serves four pairs.
# The xor2 drives about 180 um at ss within the 0.75 ns slew limit, the
# others more than twice that, so it serves only when its load stands
# within 150 um.
proc trial_xor {name first second load} {
  set pair [list $first $second]
  set form ""
  foreach kind {xor2 mux2 o21a a21o} {
    set spare [spare_find $kind near $pair]
    if {$spare eq "" || ($kind eq "xor2" && [spare_distance $spare $load] > 150)} continue
    set span [spare_distance $spare $pair]
    if {$form eq "" || $span < $best} {
      set form $kind
      set best $span
    }
  }
  if {$form eq ""} {
    error "trial_xor: no spare form of an exclusive-or is left"
  }

  set out  [patch_net $name]
  set gate [spare_take $form near $pair]
  switch $form {
    xor2 {
      patch_connect $gate A $first
      patch_connect $gate B $second
    }
    mux2 {
      set inverter [spare_take inv near $gate]
      set inverted [patch_net ${name}_inverted]
      patch_connect $inverter A $second
      patch_connect $inverter Y $inverted
      patch_connect $gate S  $first
      patch_connect $gate A0 $second
      patch_connect $gate A1 $inverted
    }
    o21a {
      set nand [spare_take nand2 near $gate]
      set both [patch_net ${name}_both]
      patch_connect $nand A $first
      patch_connect $nand B $second
      patch_connect $nand Y $both
      patch_connect $gate A1 $first
      patch_connect $gate A2 $second
      patch_connect $gate B1 $both
    }
    a21o {
      set nor      [spare_take nor2 near $gate]
      set inverter [spare_take inv near $gate]
      set neither  [patch_net ${name}_neither]
      set same     [patch_net ${name}_same]
      patch_connect $nor A $first
      patch_connect $nor B $second
      patch_connect $nor Y $neither
      patch_connect $gate A1 $first
      patch_connect $gate A2 $second
      patch_connect $gate B1 $neither
      patch_connect $gate X  $same
      set gate $inverter
      patch_connect $gate A $same
    }
  }
  patch_connect $gate [expr {$form in {xor2 mux2 o21a} ? "X" : "Y"}] $out
  return $out
}

proc trial_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Items are {net x y}. Halved across the longer side of their box, each
# half reduced to one net, and the two joined. Each half's output is taken
# to go to the middle of both halves, where its parent will stand. Gives the
# height, the output net and the nodes {height name first second load}.
proc trial_nodes {name items load} {
  if {[llength $items] == 1} {
    return [list 0 [lindex $items 0 0] {}]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half   [expr {[llength $sorted] / 2}]
  set lower  [lrange $sorted 0 [expr {$half - 1}]]
  set upper  [lrange $sorted $half end]
  set middle [trial_centroid [list [concat - [trial_centroid $lower]] [concat - [trial_centroid $upper]]]]
  lassign [trial_nodes ${name}_0 $lower $middle] lower_height first lower_nodes
  lassign [trial_nodes ${name}_1 $upper $middle] upper_height second upper_nodes
  set level [expr {max($lower_height, $upper_height) + 1}]
  list $level $name [concat $lower_nodes $upper_nodes [list [list $level $name $first $second $load]]]
}

# Parity of the registers' outputs, captured by the spare core clock flop
# with a reset nearest to them, whose scan output is already in its chain.
# Gates are taken level by level from the registers up, so that the gates
# on register outputs get the nearest clusters.
proc trial_parity {name registers} {
  set items {}
  foreach register $registers {
    set net [pin_net $register Q]
    lappend items [concat [list $net] [patch_point $net]]
  }
  set flop [spare_take dfrtp near [trial_centroid $items]]
  lassign [trial_nodes ${name}_parity $items $flop] - parity nodes
  foreach node [lsort -integer -index 0 $nodes] {
    lassign $node - node_name first second load
    trial_xor $node_name $first $second $load
  }
  patch_connect $flop D $parity
  puts "trial_parity: $name, [llength $registers] registers into $flop/D"
  return $flop
}
