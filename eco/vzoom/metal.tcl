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
# Per bit of each coordinate (k = 0 to 5, C[2] the new register):
#   keep_k = (!VZOOM & C[k+3]) | (VZOOM & C[9] & C[8])    a21o
#   next_k = (VZOOM & (C[9] ^ C[8])) ? C[k+2] : keep_k    mux2
# With VZOOM at 1 and C[9] equal to C[8], keep_k is C[9], the clamp value.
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

# A spare of a kind, nearest to a target, with its inputs joined and its
# output on the named net, which is made unless a patch net of that name
# stands already. Returns the output net.
proc vz_gate {kind near out pins} {
  set gate [spare_take $kind near $near]
  foreach {pin net} $pins {
    patch_connect $gate $pin $net
  }
  if {[[ord::get_db_block] findNet $out] eq "NULL"} {
    patch_net $out
  }
  patch_connect $gate [dict get $::vz_output $kind] $out
  puts [format "vzoom: %-22s %-6s %-20s %6.1f um from its target" $out $kind $gate [spare_distance $gate $near]]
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

# A net carried from one place to another through spare buffers, one at the
# start and one every reach um on the way, so that each stretch stays within
# what a buf_4 drives at ss under the 0.75 ns limit (about 860 um in the
# specification's section on spare cells). Returns the last buffer's net.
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
    set in $name
  }
  return $in
}

# The coordinate unit stands some 1,300 um east of the register file
set coordinate_unit [lmap k {0 1 2 3 4 5} {format {u_coordinate/vector_%s[%d]$_DFF_P_} u $k}]
set zoom_east [vz_carry $zoom $zoom_flop $coordinate_unit vzoom_east 600]

# =============================================================================
# Coordinates
# =============================================================================

# coordinate: u (Cb) or v (Cr); sum: the adder's x2 and c2 nets;
# negative and clamp: the nets of total < 0 and of total < 0 or >= 1024.
# The names were found by simulating the convert unit's netlist against
# the RTL's offset and clamp, bit by bit. Returns C[2] to C[9]: the new
# register's output, then the nets that feed vector_*[0] to [6] in A0.
proc vz_coordinate {coordinate component x2 c2 negative clamp} {
  set output_register [format {u_convert/chroma_%s[3]$_SDFF_PP0_} $component]
  set load_enable     [pin_net u_convert/u_output_gate/u_cell GATE]
  set c {}
  foreach k {0 1 2 3 4 5 6} {
    lappend c [pin_net [vz_register $coordinate $k] D]
  }
  set c9 [lindex $c 6]
  set c8 [lindex $c 5]
  set p  vzoom_$component

  # Bit 2 of the clamped output beside the adder, whose nets are weak, and
  # carried to the output register by the coordinate unit (A0 places that
  # register some 1,300 um east of the adder, with five wire buffers on
  # bit 3's next state), where its own register stands
  set adder [list $x2 $c2 $negative $clamp]
  vz_gate xor2 $adder ${p}2_sum [list A $x2 B $c2]
  vz_gate inv  $adder ${p}2_positive [list A $negative]
  vz_gate o21a $adder ${p}2_clamped_adder [list A1 $clamp A2 ${p}2_sum B1 ${p}2_positive]
  vz_carry ${p}2_clamped_adder ${p}2_clamped_adder $output_register ${p}2_clamped 600
  set flop [spare_take dfxtp near $output_register]
  set q2   [pin_net $flop Q]
  patch_net ${p}2_next
  patch_connect $flop D ${p}2_next
  puts [format "vzoom: %-22s %-6s %-20s %6.1f um from its target" $q2 dfxtp $flop \
    [spare_distance $flop $output_register]]
  vz_gate mux2 $flop ${p}2_next [list S $load_enable A0 $q2 A1 ${p}2_clamped]

  # Selects shared by the six bits, at the middle of their registers. The
  # inverted VZOOM is made here for this coordinate's bits alone: one net
  # for both, 14 gates over some 400 um, broke the antenna rule on met3.
  # Each select reaches its six loads through a spare buffer, since its gate
  # (nor2_2 about 190 um) would not drive the spread of six clusters.
  set middle [lmap k {0 1 2 3 4 5} {vz_register $coordinate $k}]
  vz_gate inv   $middle ${p}_zoom_n_gate [list A $::zoom_east]
  vz_gate xor2  $middle ${p}_inside [list A $c9 B $c8]
  vz_gate o21a  $middle ${p}_magnify_gate [list A1 $::zoom_east A2 $::zoom_east B1 ${p}_inside]
  vz_gate nand2 $middle ${p}_top_n [list A $c9 B $c8]
  vz_gate nor2  $middle ${p}_top_gate [list A ${p}_top_n B ${p}_zoom_n_gate]
  foreach select {zoom_n magnify top} {
    vz_gate buf $middle ${p}_$select [list A ${p}_${select}_gate]
  }
  return [linsert $c 0 $q2]
}

proc vz_register {coordinate k} {
  format {u_coordinate/vector_%s[%d]$_DFF_P_} $coordinate $k
}

# Next state of vector_*[k]: the mux at the register, the a21o beside it.
# c holds C[2] to C[9].
proc vz_bit {coordinate component c k} {
  set p vzoom_$component
  set register [vz_register $coordinate $k]
  patch_net ${p}_keep$k
  vz_gate mux2 $register ${p}_next$k [list S ${p}_magnify A0 ${p}_keep$k A1 [lindex $c $k]]
  vz_gate a21o ${p}_next$k ${p}_keep$k [list A1 ${p}_zoom_n A2 [lindex $c [expr {$k + 1}]] B1 ${p}_top]
  patch_connect $register D ${p}_next$k
}

set cb [vz_coordinate u cb u_convert/_05387_ u_convert/_05386_ u_convert/_05453_ u_convert/_05476_]
set cr [vz_coordinate v cr u_convert/_05236_ u_convert/_05235_ u_convert/_05307_ u_convert/_05329_]

# The two coordinates take their spares bit by bit in turn, so that
# neither is left with the far clusters
for {set k 0} {$k < 6} {incr k} {
  vz_bit u cb $cb $k
  vz_bit v cr $cr $k
}
