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
# Spare clusters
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

# Whether a cluster has the given kinds free, a kind given twice for two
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

# Clusters by their distance from a target, nearest first
proc vz_clusters_near {target} {
  set point [metal::point $target]
  set order {}
  dict for {cluster centre} $::vz_clusters {
    lappend order [list $cluster [metal::span $point $centre]]
  }
  lmap entry [lsort -integer -index 1 [lsort -index 0 $order]] {lindex $entry 0}
}

# The nearest cluster to a target with all the given kinds free
proc vz_cluster_with {target kinds} {
  foreach cluster [vz_clusters_near $target] {
    if {[vz_has $cluster $kinds]} {
      return $cluster
    }
  }
  error "vzoom: no cluster has $kinds free near $target"
}

# The same cluster's spares of those kinds, taken, in the order given
proc vz_take_near {target kinds} {
  set cluster [vz_cluster_with $target $kinds]
  lmap kind $kinds {vz_take_in $kind $cluster}
}

# A spare of a kind from a named cluster, or an error
proc vz_take_in {kind cluster} {
  set gate [vz_free_in $kind $cluster]
  if {$gate eq ""} {
    error "vzoom: cluster $cluster has no free $kind"
  }
  dict set metal::taken $gate $kind
  return $gate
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

# =============================================================================
# VZOOM register, CONTROL bit 3
# =============================================================================

# The register file's CONTROL bits load access_wdata when their write
# enable is high: vector_enable's next state is an o21ai whose A2 input,
# u_registers/_0430_, is the enable's complement, the nand2 of
# u_registers/net2613 (address 0, buffered) and u_registers/_0429_ (the
# write strobe, buffered). The read mux selects CONTROL where net2613 is
# high. All were found by simulating A0's netlist against the register
# file's RTL. _0430_ and access_wdata[3] are driven by a nand2_1 and an
# sdfxtp_1, which sign-off's slew limit left no room to load 100 um or more
# away (the sixth mapping: 0.77 and 0.88 ns against 0.75 at ss), so the
# patch makes its own write enable from the two buffered nets and takes
# access_wdata[3] through a buffer of the cluster beside its register.
set control_register {u_registers/vector_enable$_DFFE_PN0P_}
set control_select   u_registers/net2613
set control_strobe   u_registers/_0429_
set control_reset    [pin_net $control_register RESET_B]
set write_data       {u_control_port/access_wdata[3]$_DFFE_PP_}

# A spare flip-flop keeps its output on the scan link that it drives, so
# the chain stays whole and the new loads join that net
set zoom_flop [spare_take dfrtp near $control_register]
set zoom      [pin_net $zoom_flop Q]
set zoom_cluster [lindex [dict get $metal::spares $zoom_flop] 1]
patch_net vzoom_next
patch_connect $zoom_flop RESET_B $control_reset
patch_connect $zoom_flop D       vzoom_next
puts [format "vzoom: %-22s %-6s %-20s %6.1f um from its target" $zoom dfrtp $zoom_flop \
  [spare_distance $zoom_flop $control_register]]
vz_use [vz_take_in nand2 $zoom_cluster] $control_register vzoom_write_n \
  [list A $control_select B $control_strobe]
vz_gate buf $write_data vzoom_wdata [list A {access_wdata[3]}]
vz_use [vz_take_in mux2 $zoom_cluster] $zoom_flop vzoom_next \
  [list S vzoom_write_n A0 vzoom_wdata A1 $zoom]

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
# ahead of its one load, the control port's read register, by an a21o
# beside the VZOOM register, where the select and the read data are strong
set read_loads [vz_loads {access_rdata[3]}]
if {[llength $read_loads] != 1} {
  error "vzoom: access_rdata\[3\] has [llength $read_loads] loads, not one"
}
lassign [lindex $read_loads 0] read_inst read_pin
vz_use [vz_take_in a21o $zoom_cluster] $read_inst vzoom_read \
  [list A1 $control_select A2 $zoom B1 {access_rdata[3]}]
patch_connect $read_inst $read_pin vzoom_read

# =============================================================================
# Bit 2 of each chroma
# =============================================================================

# Bit 2 of the clamped output is made beside the adder and carried east to
# a spare flip-flop, loaded when the output register's clock gate is open
# through a mux of the flip-flop's cluster. negative and clamp are A0's
# nets of total < 0 and of total < 0 or >= 1024, and clamped bit 2 is
# (clamp | sum) & !negative. The names were found by simulating the
# convert unit's netlist against the RTL's offset and clamp, bit by bit.
#
# Cr's adder stands beside a cluster, so its sum bit is the xor2 of A0's
# x2 and c2 nets (the operands' exclusive-or and the carry into bit 2).
# Cb's stands some 50 to 110 um from the nearest, and its x2 and c2 come
# from an xor2_1 and an o21ai_1 that sign-off's slew limit left no room to
# load there (1.02 and 0.91 ns in the fifth mapping), so the patch makes
# both again from their own inputs: x2 from the two operand registers, and
# c2 as the complement of an o21a of the o21ai's three input nets, and the
# sum as a mux of the carry and its complement; the clamp is applied in
# the cluster nearest to the clamp net's driver.
proc vz_sum_xor {component x2 c2 negative clamp} {
  set p vzoom_$component
  set adder [list $x2 $c2 $negative $clamp]
  vz_gate xor2 $adder ${p}2_sum [list A $x2 B $c2]
  vz_gate inv  $adder ${p}2_positive [list A $negative]
  vz_gate o21a $adder ${p}2_clamped_adder [list A1 $clamp A2 ${p}2_sum B1 ${p}2_positive]
}

proc vz_sum_rebuilt {component operands carry_inputs negative clamp} {
  set p vzoom_$component
  set near [concat $operands $carry_inputs]
  set cluster [vz_cluster_with $near {xor2 o21a inv mux2}]
  lassign $operands a b
  lassign $carry_inputs a1 a2 b1
  vz_use [vz_take_in xor2 $cluster] $near ${p}2_x [list A $a B $b]
  vz_use [vz_take_in o21a $cluster] $near ${p}2_carry_n [list A1 $a1 A2 $a2 B1 $b1]
  vz_use [vz_take_in inv  $cluster] $near ${p}2_carry [list A ${p}2_carry_n]
  vz_use [vz_take_in mux2 $cluster] $near ${p}2_sum [list S ${p}2_x A0 ${p}2_carry A1 ${p}2_carry_n]
  # (clamp & positive) | (sum & positive) in the cluster nearest to the
  # clamp net's driver, the clamp term through a nand2 and a nor2 whose
  # second input stays on the tie
  set cluster [vz_cluster_with $clamp {inv nand2 nor2 a21o}]
  vz_use [vz_take_in inv   $cluster] $clamp ${p}2_positive [list A $negative]
  vz_use [vz_take_in nand2 $cluster] $clamp ${p}2_clamp_n [list A $clamp B ${p}2_positive]
  vz_use [vz_take_in nor2  $cluster] $clamp ${p}2_clamp [list A ${p}2_clamp_n]
  vz_use [vz_take_in a21o  $cluster] $clamp ${p}2_clamped_adder \
    [list A1 ${p}2_sum A2 ${p}2_positive B1 ${p}2_clamp]
}

# The flip-flop and mux by a cluster given, and the carry to it; returns
# the flip-flop's output
proc vz_bit2 {component cluster} {
  set p vzoom_$component
  set load_enable [pin_net u_convert/u_output_gate/u_cell GATE]
  set flop [vz_take_in dfxtp $cluster]
  set mux  [vz_take_in mux2 $cluster]
  vz_carry ${p}2_clamped_adder ${p}2_clamped_adder $flop ${p}2_clamped 250
  set q2 [pin_net $flop Q]
  patch_net ${p}2_next
  patch_connect $flop D ${p}2_next
  puts [format "vzoom: %-22s dfxtp  %-20s" $q2 $flop]
  vz_use $mux $flop ${p}2_next [list S $load_enable A0 $q2 A1 ${p}2_clamped]
  vz_diode $mux ${p}2_clamped
  return $q2
}

vz_sum_xor cr u_convert/_05236_ u_convert/_05235_ u_convert/_05307_ u_convert/_05329_
# Cb's negative net (an a31oi_4) is taken after A0's buffer on it,
# load_slew828: loaded beside the adder it read 0.76 ns at ss in the fifth
# mapping's sign-off. Its clamp net (a nand3_2 with eight loads) is taken
# in the cluster nearest to its driver.
if {[pin_net u_convert/load_slew828 A] ne "u_convert/_05453_"} {
  error "vzoom: u_convert/load_slew828 does not buffer u_convert/_05453_"
}
vz_sum_rebuilt cb {{offset[46]} {u_convert/product[114]}} \
  {u_convert/_05383_ u_convert/_05384_ u_convert/_05385_} [pin_net u_convert/load_slew828 X] u_convert/_05476_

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

# The chroma output registers are sdfxtp_1 cells whose nets sign-off's slew
# limit leaves almost no room: in the fifth mapping, with each net taken
# to two or three bit gates up to 350 um away, every one of the fourteen
# read 0.96 to 2.17 ns at ss against 0.75. Each is therefore taken by one
# driver in the cluster beside its register (the patch frees the wire to
# the coordinate register that it no longer feeds), and the driver feeds
# the bits. A cluster gives six drivers: its buf_4, o21a (both A inputs,
# B1 on the cluster's high tie), a21o (B1), mux2 (A0), its two inverters in
# a row, and its nand2 (B high) and nor2 (B low) in a row, taken in that
# order, the buffer for the bit whose loads stand farthest. The cluster
# nearest to each C[9] register gives three (buf_4, a21o, inverters) and
# keeps its xor2, nand2, o21a and mux2 for the selects. An xor2 is no
# driver: its output allows 81 fF at ss, and as a driver in the seventh
# mapping's global route it read 3.5 ns. A chroma bit whose nearest
# cluster is full takes a driver of the next.
proc vz_driver {cluster net out near} {
  set kind [lindex $::vz_driver_kinds 0]
  set ::vz_driver_kinds [lrange $::vz_driver_kinds 1 end]
  set high spare_${cluster}_high
  switch $kind {
    buf   { vz_use [vz_take_in buf $cluster] $near $out [list A $net] }
    a21o  { vz_use [vz_take_in a21o $cluster] $near $out [list B1 $net] }
    xor2  { vz_use [vz_take_in xor2 $cluster] $near $out [list A $net] }
    mux2  { vz_use [vz_take_in mux2 $cluster] $near $out [list A0 $net] }
    o21a  { vz_use [vz_take_in o21a $cluster] $near $out [list A1 $net A2 $net B1 $high] }
    inv   {
      vz_use [vz_take_in inv $cluster] $near ${out}_n [list A $net]
      vz_use [vz_take_in inv $cluster] $near $out [list A ${out}_n]
    }
    nand2 {
      vz_use [vz_take_in nand2 $cluster] $near ${out}_n [list A $net B $high]
      vz_use [vz_take_in nor2 $cluster] $near $out [list A ${out}_n]
    }
  }
}

# Drivers by cluster: each chroma bit goes to the cluster nearest to its
# register, at most six a cluster (three in a C[9] register's cluster),
# the registers nearest to a cluster first. C[9] has none: it reaches only
# the selects' xor2 and nand2, which stand beside its register. Returns a dict of cluster to its chroma bits,
# each as component, bit (0 for C[3]), net and register.
proc vz_driver_plan {} {
  set order {}
  foreach component {cb cr} coordinate {u v} {
    foreach k {0 1 2 3 4 5} net [lrange [vz_chroma $coordinate] 0 5] {
      set register [format {u_convert/chroma_%s[%d]$_SDFF_PP0_} $component [expr {$k + 3}]]
      set nearest [lindex [vz_clusters_near $register] 0]
      set span [metal::span [metal::point $register] [dict get $::vz_clusters $nearest]]
      lappend order [list $span $component $k $net $register]
    }
  }
  set load [dict create]
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry - component k net register
    foreach cluster [vz_clusters_near $register] {
      set members [expr {[dict exists $load $cluster] ? [dict get $load $cluster] : {}}]
      set room [expr {$cluster in $::vz_select_clusters ? 3 : 6}]
      if {[llength $members] < $room && [vz_has $cluster {buf a21o mux2 o21a inv inv nand2 nor2}]} {
        break
      }
    }
    dict lappend load $cluster [list $component $k $net $register]
  }
  return $load
}

# The cluster nearest to each C[9] register, which keeps its xor2, nand2,
# o21a and mux2 for the coordinate's selects
set vz_select_clusters {}
foreach component {cb cr} {
  lappend vz_select_clusters [lindex [vz_clusters_near [format {u_convert/chroma_%s[9]$_SDFF_PP0_} $component]] 0]
}

# The drivers of a plan. reach gives, for each component and bit, the
# farthest cluster centre that the driver's net must reach (in dbu): in
# each cluster the buffer goes to the bit whose loads stand farthest, then
# the o21a, a21o and mux2, and the pairs of inverting gates, whose second
# gate drives weakest, to the nearest. Returns a dict of component to the
# drivers' nets, C[3] to C[9].
proc vz_chroma_drivers {plan reach} {
  set driven [dict create]
  dict for {cluster members} $plan {
    set ::vz_driver_kinds [expr {$cluster in $::vz_select_clusters ? {buf a21o inv} : {buf o21a a21o mux2 inv nand2}}]
    set ranked [lmap member $members {
      lassign $member component k
      list [dict get $reach $component $k] $member
    }]
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
      lassign [lindex $entry 1] component k net register
      set out vzoom_${component}_c[expr {$k + 3}]
      vz_driver $cluster $net $out $register
      dict set driven $component $k $out
    }
  }
  dict map {component nets} $driven {
    lmap k {0 1 2 3 4 5} {dict get $nets $k}
  }
}

# =============================================================================
# Bits
# =============================================================================

# Each cluster has one mux2 and one a21o, so a cluster serves two bits when
# the second is made of its other kinds. Per bit k of a coordinate, with
# the three selects zoom_n = !VZOOM, magnify = VZOOM & (C[9] ^ C[8]) and
# top = VZOOM & C[9] & C[8]:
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


# Each coordinate's bits take three clusters that can make both forms, the
# nearest to the middle of its registers, so that each select reaches
# three clusters: in the seventh mapping, with the two coordinates' bits
# mixed over seven clusters, each select net spanned all of them and read
# up to 1.1 ns at ss. u takes the row of clusters north of its registers,
# whose three stand in a line, and v the nearest of the rest. Bits 0 and 1,
# 2 and 3, 4 and 5 share a cluster (forms a and b), so that C[3], C[5] and
# C[7] each reach one cluster. A bit then takes the
# nearest of its coordinate's clusters that can make either form, form a
# first. Returns the form and the spares, in the order that vz_bit uses.
proc vz_bit_clusters {coordinate north} {
  set middle [lmap k {0 1 2 3 4 5} {vz_register $coordinate $k}]
  set top [lindex [lsort -integer [lmap k {0 1 2 3 4 5} {lindex [metal::point [vz_register $coordinate $k]] 1}]] end]
  set clusters {}
  foreach cluster [vz_clusters_near $middle] {
    if {$north && [lindex [dict get $::vz_clusters $cluster] 1] <= $top} continue
    if {[vz_has $cluster [concat $::vz_form_a $::vz_form_b]] && $cluster ni $::vz_bit_taken
        && $cluster ni $::vz_driver_clusters} {
      lappend clusters $cluster
      lappend ::vz_bit_taken $cluster
      if {[llength $clusters] == 3} {
        return $clusters
      }
    }
  }
  error "vzoom: fewer than three clusters are left for the bits of $coordinate"
}
set vz_bit_taken {}

proc vz_by_rank {order first second} {
  expr {[lsearch -exact $order $first] - [lsearch -exact $order $second]}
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

# Selects shared by a coordinate's six bits. C[9] ^ C[8], the nand2 of the
# two, magnify's o21a and top's mux2 (VZOOM where the nand2 is low, else the
# tie) are made in the cluster beside C[9]'s register, which they alone
# read: made apart from it in the twelfth mapping, the xor2 fed an o21a
# some 400 um away (1.49 ns at ss in the global route), and a nor2_2 for
# top read 1.05 ns into its buffer in the fourteenth. The inverted VZOOM is
# made for each coordinate's bits alone, by its buffer. Each select's
# buffer is the free buf_4 nearest to the middle of the coordinate's bit
# clusters, so that it drives its six loads over the shortest span.
proc vz_selects {component c8 c9 clusters} {
  set p vzoom_$component
  set middle [lmap cluster $clusters {lmap value [dict get $::vz_clusters $cluster] {ord::dbu_to_microns $value}}]
  set middle [list [expr {([lindex $middle 0 0] + [lindex $middle 1 0] + [lindex $middle 2 0]) / 3.0}] \
                   [expr {([lindex $middle 0 1] + [lindex $middle 1 1] + [lindex $middle 2 1]) / 3.0}]]
  set register [format {u_convert/chroma_%s[9]$_SDFF_PP0_} $component]
  set cluster [lindex [vz_clusters_near $register] 0]
  lassign [lmap kind {xor2 nand2 o21a mux2} {vz_take_in $kind $cluster}] xor2 nand2 o21a mux2
  vz_use $xor2  $register ${p}_inside [list A $c9 B $c8]
  vz_use $nand2 $register ${p}_top_n [list A $c9 B $c8]
  vz_use $o21a  $register ${p}_magnify_gate [list A1 $::zoom_east A2 $::zoom_east B1 ${p}_inside]
  set buf [spare_take buf near $middle]
  lassign [vz_take_near $buf {inv}] inv
  vz_use $inv $buf ${p}_zoom_n_gate [list A $::zoom_east]
  vz_use $buf $middle ${p}_zoom_n [list A ${p}_zoom_n_gate]
  vz_diode $inv $::zoom_east
  vz_use $mux2  $register ${p}_top_gate [list S ${p}_top_n A0 $::zoom_east]
  vz_gate buf $middle ${p}_magnify [list A ${p}_magnify_gate]
  vz_gate buf $middle ${p}_top [list A ${p}_top_gate]
}

# The chroma drivers take the clusters beside the output registers first;
# then each coordinate its three bit clusters, and the bits their places in
# them, the two coordinates bit by bit in turn; then VZOOM's carry, the
# selects, and each bit 2's flip-flop and mux nearest to its bit 0.
set coordinates {u cb v cr}
set plan [vz_driver_plan]
set vz_driver_clusters [dict keys [dict filter $plan script {cluster members} {expr {[llength $members] > 1}}]]
foreach {coordinate component} $coordinates {
  foreach select {zoom_n magnify top} {
    patch_net vzoom_${component}_$select
  }
}
set places [dict create]
set bit_clusters [dict create]
foreach {coordinate component} $coordinates north {1 0} {
  dict set bit_clusters $component [vz_bit_clusters $coordinate $north]
}
set select_clusters $bit_clusters
set pair_clusters [dict create]
for {set k 0} {$k < 6} {incr k 2} {
  foreach {coordinate component} $coordinates {
    set pair [list [vz_register $coordinate $k] [vz_register $coordinate [expr {$k + 1}]]]
    set cluster [lindex [lsort -command [list vz_by_rank [vz_clusters_near $pair]] \
      [dict get $bit_clusters $component]] 0]
    dict set bit_clusters $component [lsearch -all -inline -not -exact [dict get $bit_clusters $component] $cluster]
    dict set pair_clusters $component $k $cluster
    dict set places $component $k [list a [lmap kind $::vz_form_a {vz_take_in $kind $cluster}]]
    dict set places $component [expr {$k + 1}] [list b [lmap kind $::vz_form_b {vz_take_in $kind $cluster}]]
  }
}
# The clusters that each chroma bit's driver reaches: C[j] (j = k + 3)
# feeds bit k and bit k + 1 (as C[k+3] and C[k+2]), and C[8] and C[9] the
# selects, made near the middle of the coordinate's bit clusters
set reach [dict create]
dict for {cluster members} $plan {
  foreach member $members {
    lassign $member component k
    set targets {}
    foreach bit [list $k [expr {$k - 1}]] {
      if {$bit >= 0 && $bit <= 5} {
        lappend targets [dict get $pair_clusters $component [expr {$bit - $bit % 2}]]
      }
    }
    if {$k == 5} {
      lappend targets [vz_cluster_with [format {u_convert/chroma_%s[9]$_SDFF_PP0_} $component] {xor2 nand2}]
    }
    set far 0
    foreach target $targets {
      set far [expr {max($far, [metal::span [dict get $::vz_clusters $cluster] [dict get $::vz_clusters $target]])}]
    }
    dict set reach $component $k $far
  }
}
set chroma [vz_chroma_drivers $plan $reach]
set coordinate_unit [lmap k {0 1 2 3 4 5} {format {u_coordinate/vector_%s[%d]$_DFF_P_} u $k}]
set zoom_east [vz_carry $zoom $zoom_flop $coordinate_unit vzoom_east 250]
foreach {coordinate component} $coordinates {
  set c8 [lindex [dict get $chroma $component] 5]
  set c9 [lindex [vz_chroma $coordinate] 6]
  dict lappend chroma $component $c9
  vz_selects $component $c8 $c9 [dict get $select_clusters $component]
}
foreach {coordinate component} $coordinates {
  set bit0 [lindex [dict get $places $component 0] 1 0]
  set cluster [vz_cluster_with $bit0 {dfxtp mux2}]
  set q2 [vz_bit2 $component $cluster]
  dict set chroma $component [linsert [dict get $chroma $component] 0 $q2]
}
for {set k 0} {$k < 6} {incr k} {
  foreach {coordinate component} $coordinates {
    vz_bit $coordinate $component [dict get $chroma $component] $k {*}[dict get $places $component $k]
  }
}
