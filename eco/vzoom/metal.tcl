# -----------------------------------------------------------------------------
# metal.tcl
# Specification change 1 (VZOOM) mapped onto stepping A0's spare cells
# -----------------------------------------------------------------------------

# A patch file of the metal-only ECO (eco/metal/metal_eco.tcl): it takes
# spares where they stand and joins their pins to A0's nets, and adds or
# moves no cell. It follows rtl.patch in this folder:
#
#   CONTROL bit 3  vector_zoom, a register of the register file (reset 0,
#                  written with bits 0 to 2 and 5:4, read back in bit 3)
#   vector_u[5:0]  VZOOM ? ((Cb[9] ^ Cb[8]) ? Cb[7:2] : {6{Cb[9]}}) : Cb[8:3]
#   vector_v[5:0]  the same of Cr; bit 6 of both stays Cb[9] or Cr[9]
#
# A0's netlist has no Cb[2] or Cr[2]: synthesis dropped the output register
# bits that release 1.1 never reads, and with them the sum bit of the
# offset adder. Each is built again from A0's adder nets: bit 2 of the sum
# is x2 ^ c2 (the operands' exclusive-or and the carry into bit 2, both
# nets of A0), and the clamp gives 0 when the total is negative and 1 when
# it is 1024 or more. A0 holds a net for "negative" and one for "negative
# or 1024 and over", so the clamped bit is !negative & (either | sum). A
# spare flip-flop on an ungated leaf holds it, loaded when the output
# register's clock gate is open, as the output register would.
#
# Per bit of each coordinate (k = 0 to 5, C[2] the new register), with the
# selects zoom_n = !VZOOM, magnify = VZOOM & (C[9] ^ C[8]) and
# top = VZOOM & C[9] & C[8]:
#   next_k = magnify ? C[k+2] : ((zoom_n & C[k+3]) | top)
# made in one of two forms (vz_bit). With VZOOM at 1 and C[9] equal to
# C[8], top is C[9], the clamp value.
#
# VZOOM's register stands by the register file at the west end and is read
# by the coordinate unit some 1,300 um east, so its net is carried there by
# spare buffers; each coordinate's three selects reach their six bits
# through a spare buffer of their own.
#
# The nets of A0 below carry synthesis names, which a rebuild of A0 keeps
# (its layers match release 1.2's digests). Nets that the flow's repair
# steps named are reached through a pin instead.

# =============================================================================
# Helpers
# =============================================================================

# Output pin of each spare kind
set vz_output {nand2 Y nor2 Y inv Y mux2 X xor2 X a21o X o21a X buf X dfrtp Q dfxtp Q}

# A spare already chosen, with its inputs joined and its output on the
# named net, which is made unless a patch net of that name stands already.
# Returns the spare.
proc vz_use {gate near out pins} {
  set kind [lindex [dict get $metal::spares $gate] 0]
  foreach {pin net} $pins {
    patch_connect $gate $pin $net
  }
  if {[[ord::get_db_block] findNet $out] eq "NULL"} {
    patch_net $out
  }
  patch_connect $gate [dict get $::vz_output $kind] $out
  puts [format "vzoom: %-22s %-6s %-20s %6.1f um from its target" $out $kind $gate [spare_distance $gate $near]]
  return $gate
}

# The nearest free spare of a kind to a target, joined as vz_use joins it.
# Returns the output net.
proc vz_gate {kind near out pins} {
  vz_use [spare_take $kind near $near] $near $out $pins
  return $out
}

# =============================================================================
# VZOOM register, CONTROL bit 3
# =============================================================================

# The register file's CONTROL bits load access_wdata when their write
# enable is high: vector_enable's next state is an o21ai whose A2 input,
# u_registers/_0430_, is the enable's complement. The read mux selects
# CONTROL where u_registers/_0285_ (address 0) is high. Both were found by
# simulating A0's netlist against the register file's RTL.
set control_register {u_registers/vector_enable$_DFFE_PN0P_}
set control_write_n  u_registers/_0430_
set control_select   u_registers/_0285_
set control_reset    [pin_net $control_register RESET_B]

# A spare flip-flop keeps its output on the scan link that it drives, so
# the chain stays whole and the new loads join that net
set zoom_flop [spare_take dfrtp near $control_register]
set zoom      [pin_net $zoom_flop Q]
patch_net vzoom_next
patch_connect $zoom_flop RESET_B $control_reset
patch_connect $zoom_flop D       vzoom_next
puts [format "vzoom: %-22s %-6s %-20s %6.1f um from its target" $zoom dfrtp $zoom_flop \
  [spare_distance $zoom_flop $control_register]]
vz_gate mux2 $zoom_flop vzoom_next [list S $control_write_n A0 {access_wdata[3]} A1 $zoom]

# Input pins on a net, as {instance pin} pairs
proc vz_loads {net_name} {
  set loads {}
  foreach iterm [[metal::net $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Read-back: access_rdata[3] is 0 at address 0 in A0, so the bit is ORed in
# ahead of its one load, the control port's read register
set read_loads [vz_loads {access_rdata[3]}]
if {[llength $read_loads] != 1} {
  error "vzoom: access_rdata\[3\] has [llength $read_loads] loads, not one"
}
lassign [lindex $read_loads 0] read_inst read_pin
vz_gate a21o $read_inst vzoom_read [list A1 $control_select A2 $zoom B1 {access_rdata[3]}]
patch_connect $read_inst $read_pin vzoom_read

# =============================================================================
# VZOOM to the coordinate unit
# =============================================================================

# Clusters of the spare cells: the centre of each, and the free spare of a
# kind in a given cluster
set vz_clusters [dict create]
dict for {name record} $metal::spares {
  lassign $record kind cluster centre
  dict lappend vz_clusters $cluster $centre
}
dict for {cluster centres} $vz_clusters {
  set x 0
  set y 0
  foreach centre $centres {
    incr x [lindex $centre 0]
    incr y [lindex $centre 1]
  }
  dict set vz_clusters $cluster [list [expr {$x / [llength $centres]}] [expr {$y / [llength $centres]}]]
}

proc vz_free_in {kind cluster} {
  foreach name [lsort [dict keys $metal::spares]] {
    lassign [dict get $metal::spares $name] spare_kind spare_cluster
    if {$spare_cluster == $cluster && $spare_kind eq $kind && [metal::free $name]} {
      return $name
    }
  }
  return ""
}

# Clusters by their distance from a target, nearest first
proc vz_clusters_near {target} {
  set point [metal::point $target]
  set order {}
  dict for {cluster centre} $::vz_clusters {
    lappend order [list $cluster [metal::span $point $centre]]
  }
  lmap entry [lsort -integer -index 1 [lsort -index 0 $order]] {lindex $entry 0}
}

# A diode of the gate's own cluster on a long net that ends at the gate.
# Long patch nets break the antenna rule on met2 and met3 where the router
# brings them to the gate from a higher layer, and a diode beside the gate
# raises the allowed ratio from 400 to about 2,950. Without a free diode
# there the metal ECO's antenna passes take one where it needs it.
proc vz_diode {gate net} {
  set diode [vz_free_in diode [lindex [dict get $metal::spares $gate] 1]]
  if {$diode eq ""} {
    puts "vzoom: no free diode beside $gate for $net"
    return
  }
  dict set metal::taken $diode diode
  patch_connect $diode DIODE $net
  puts [format "vzoom: %-22s diode  %-20s beside %s" $net $diode $gate]
}

# A net carried from one place to another through spare buffers, one at the
# start and then at most reach um apart. The reach keeps each stretch within
# what a buf_4 drives at ss under the transition limit (about 860 um in the
# specification's section on spare cells), and within the met3 length that
# one diode lets reach a gate: the second VZOOM mapping carried nets in
# stretches of 600 um, and a stretch that came to its gate on met3 over
# some 450 um gave a side-area ratio of 4,400 against the 2,950 that a
# diode allows. Each buffer after the first, whose input is the start's own
# net, gets a diode. Returns the last buffer's net.
proc vz_carry {net from to out reach} {
  lassign [patch_point $from] x0 y0
  lassign [patch_point $to] x1 y1
  set span  [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($span / $reach)))}]
  set in $net
  for {set i 0} {$i < $steps} {incr i} {
    set share [expr {double($i) / $steps}]
    set point [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set name  [expr {$i == $steps - 1 ? $out : "${out}_$i"}]
    vz_gate buf $point $name [list A $in]
    if {$i > 0} {
      vz_diode [metal::driver_name $name] $in
    }
    set in $name
  }
  return $in
}

# Name of the cell that drives a net
proc metal::driver_name {net_name} {
  [metal::driver [metal::net $net_name]] getName
}

# The coordinate unit stands some 1,300 um east of the register file
set coordinate_unit [lmap k {0 1 2 3 4 5} {format {u_coordinate/vector_%s[%d]$_DFF_P_} u $k}]
set zoom_east [vz_carry $zoom $zoom_flop $coordinate_unit vzoom_east 250]

# =============================================================================
# Coordinates
# =============================================================================

proc vz_register {coordinate k} {
  format {u_coordinate/vector_%s[%d]$_DFF_P_} $coordinate $k
}

# C[3] to C[9] of a coordinate: the nets that feed vector_*[0] to [6] in A0
proc vz_chroma {coordinate} {
  lmap k {0 1 2 3 4 5 6} {pin_net [vz_register $coordinate $k] D}
}

# Each cluster has one mux2 and one a21o, and the twelve bits stand at
# registers within some 320 um of each other, so a cluster serves two bits
# when the second is made of its other kinds. Per bit k of a coordinate,
# with the three selects zoom_n = !VZOOM, magnify = VZOOM & (C[9] ^ C[8])
# and top = VZOOM & C[9] & C[8]:
#
#   form a   keep = (zoom_n & C[k+3]) | top                     a21o
#            next = magnify ? C[k+2] : keep                     mux2
#   form b   next = (magnify & C[k+2]) | (zoom_n & C[k+3]) | top
#            o21a (C[k+2] | C[k+2]) & magnify, nand2 and inv for the
#            second term, xor2 of the two, nor2 with top, inv
#
# Form b's three terms exclude each other (magnify and top need VZOOM at 1,
# zoom_n at 0, and top needs C[9] equal to C[8]), so the xor2 is their OR.
set vz_form_a {mux2 a21o}
set vz_form_b {o21a nand2 inv inv xor2 nor2}

proc vz_has {cluster kinds} {
  set counts [dict create]
  foreach kind $kinds {
    dict incr counts $kind
  }
  dict for {kind count} $counts {
    set free 0
    foreach name [dict keys $metal::spares] {
      lassign [dict get $metal::spares $name] spare_kind spare_cluster
      if {$spare_cluster == $cluster && $spare_kind eq $kind && [metal::free $name]} {
        incr free
      }
    }
    if {$free < $count} {
      return 0
    }
  }
  return 1
}

# The nearest cluster to a register that can make a bit: the form and the
# spares taken for it, in the order that vz_bit uses them
proc vz_place {register} {
  foreach cluster [vz_clusters_near $register] {
    foreach form {a b} kinds [list $::vz_form_a $::vz_form_b] {
      if {![vz_has $cluster $kinds]} continue
      set gates {}
      foreach kind $kinds {
        set gate [vz_free_in $kind $cluster]
        dict set metal::taken $gate $kind
        lappend gates $gate
      }
      return [list $form $gates]
    }
  }
  error "vzoom: no cluster is left for a bit at $register"
}

# Next state of vector_*[k] from c (C[2] to C[9]) and the selects
proc vz_bit {coordinate component c k form gates} {
  set p vzoom_$component
  set register [vz_register $coordinate $k]
  set low  [lindex $c $k]
  set high [lindex $c [expr {$k + 1}]]
  if {$form eq "a"} {
    lassign $gates mux a21o
    patch_net ${p}_keep$k
    vz_use $mux  $register ${p}_next$k [list S ${p}_magnify A0 ${p}_keep$k A1 $low]
    vz_use $a21o $register ${p}_keep$k [list A1 ${p}_zoom_n A2 $high B1 ${p}_top]
  } else {
    lassign $gates o21a nand2 inv0 inv1 xor2 nor2
    vz_use $o21a  $register ${p}_low$k [list A1 $low A2 $low B1 ${p}_magnify]
    vz_use $nand2 $register ${p}_high_n$k [list A ${p}_zoom_n B $high]
    vz_use $inv0  $register ${p}_high$k [list A ${p}_high_n$k]
    vz_use $xor2  $register ${p}_either$k [list A ${p}_low$k B ${p}_high$k]
    vz_use $nor2  $register ${p}_next_n$k [list A ${p}_either$k B ${p}_top]
    vz_use $inv1  $register ${p}_next$k [list A ${p}_next_n$k]
  }
  patch_connect $register D ${p}_next$k
}

# Bit 2 of the clamped output, rebuilt beside the adder, whose nets are
# weak, and carried east to a spare flip-flop near bit 0's register, loaded
# when the output register's clock gate is open through a mux of the same
# cluster. x2 and c2 are the adder's nets of the operands'
# exclusive-or and the carry into bit 2; negative and clamp those of total
# < 0 and of total < 0 or >= 1024. The names were found by simulating the
# convert unit's netlist against the RTL's offset and clamp, bit by bit.
# Returns the flip-flop's output.
proc vz_bit2 {component x2 c2 negative clamp near} {
  set p vzoom_$component
  set load_enable [pin_net u_convert/u_output_gate/u_cell GATE]
  lassign [vz_take_near $near {dfxtp mux2}] flop mux
  set adder [list $x2 $c2 $negative $clamp]
  vz_gate xor2 $adder ${p}2_sum [list A $x2 B $c2]
  vz_gate inv  $adder ${p}2_positive [list A $negative]
  vz_gate o21a $adder ${p}2_clamped_adder [list A1 $clamp A2 ${p}2_sum B1 ${p}2_positive]
  vz_carry ${p}2_clamped_adder ${p}2_clamped_adder $flop ${p}2_clamped 250
  set q2 [pin_net $flop Q]
  patch_net ${p}2_next
  patch_connect $flop D ${p}2_next
  puts [format "vzoom: %-22s dfxtp  %-20s %6.1f um from its target" $q2 $flop [spare_distance $flop $near]]
  vz_use $mux $flop ${p}2_next [list S $load_enable A0 $q2 A1 ${p}2_clamped]
  vz_diode $mux ${p}2_clamped
  return $q2
}

# The nearest cluster to a target with all the given kinds free; its
# spares of those kinds are taken and returned in the order given
proc vz_take_near {target kinds} {
  foreach cluster [vz_clusters_near $target] {
    if {![vz_has $cluster $kinds]} continue
    set gates {}
    foreach kind $kinds {
      set gate [vz_free_in $kind $cluster]
      dict set metal::taken $gate $kind
      lappend gates $gate
    }
    return $gates
  }
  error "vzoom: no cluster has $kinds free near $target"
}

# Selects shared by a coordinate's six bits, made near the middle of its
# registers. The inverted VZOOM is made for each coordinate's bits alone:
# one net for both, 14 gates over some 400 um, broke the antenna rule on
# met3. Each select reaches its six loads through a spare buffer, since
# its gate (nor2_2 about 190 um) would not drive six clusters, and the
# buffer stands in the gate's own cluster: with the gate and buffer taken
# apart, the fourth mapping's nets between them (up to 300 um) broke the
# antenna rule in the global route.
proc vz_selects {coordinate component} {
  set p vzoom_$component
  lassign [lrange [vz_chroma $coordinate] 5 6] c8 c9
  set middle [lmap k {0 1 2 3 4 5} {vz_register $coordinate $k}]
  lassign [vz_take_near $middle {inv buf}] inv buf
  vz_use $inv $middle ${p}_zoom_n_gate [list A $::zoom_east]
  vz_use $buf $middle ${p}_zoom_n [list A ${p}_zoom_n_gate]
  vz_diode $inv $::zoom_east
  lassign [vz_take_near $middle {xor2 o21a buf}] xor2 o21a buf
  vz_use $xor2 $middle ${p}_inside [list A $c9 B $c8]
  vz_use $o21a $middle ${p}_magnify_gate [list A1 $::zoom_east A2 $::zoom_east B1 ${p}_inside]
  vz_use $buf  $middle ${p}_magnify [list A ${p}_magnify_gate]
  lassign [vz_take_near $middle {nand2 nor2 buf}] nand2 nor2 buf
  vz_use $nand2 $middle ${p}_top_n [list A $c9 B $c8]
  vz_use $nor2  $middle ${p}_top_gate [list A ${p}_top_n B ${p}_zoom_n]
  vz_use $buf   $middle ${p}_top [list A ${p}_top_gate]
}

# The bits take their clusters first, nearest to their registers, the two
# coordinates bit by bit in turn so that neither is left with the far
# clusters; then the selects, nearest to the middle of their registers;
# then bit 2 of each chroma, nearest to bit 0's register. In the fourth
# mapping the selects and bit 2 went first and took the kinds of the three
# clusters among the registers, which sent the bits up to 350 um away; the
# diodes that it joined to VZOOM at every select gate left none by the
# registers for the antenna passes.
set coordinates {u cb v cr}
set adders {
  cb {u_convert/_05387_ u_convert/_05386_ u_convert/_05453_ u_convert/_05476_}
  cr {u_convert/_05236_ u_convert/_05235_ u_convert/_05307_ u_convert/_05329_}
}
foreach {coordinate component} $coordinates {
  foreach select {zoom_n magnify top} {
    patch_net vzoom_${component}_$select
  }
}
set places [dict create]
for {set k 0} {$k < 6} {incr k} {
  foreach {coordinate component} $coordinates {
    dict set places $component $k [vz_place [vz_register $coordinate $k]]
  }
}
foreach {coordinate component} $coordinates {
  vz_selects $coordinate $component
}
foreach {coordinate component} $coordinates {
  set q2 [vz_bit2 $component {*}[dict get $adders $component] [vz_register $coordinate 0]]
  dict set chroma $component [linsert [vz_chroma $coordinate] 0 $q2]
}
for {set k 0} {$k < 6} {incr k} {
  foreach {coordinate component} $coordinates {
    vz_bit $coordinate $component [dict get $chroma $component] $k {*}[dict get $places $component $k]
  }
}
