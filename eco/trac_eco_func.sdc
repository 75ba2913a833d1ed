# -----------------------------------------------------------------------------
# trac_eco_func.sdc
# Functional mode constraints of the readout ECO
# -----------------------------------------------------------------------------

# The base constraints are read first. The path counts from this file, since
# the flow reads it from another working folder than sign-off does.
source [file join [file dirname [info script]] .. flow trac_func.sdc]

# =============================================================================
# Readout
# =============================================================================

# Budgets of the top's next floorplan: 50% of the core period in, 55% out
set_input_delay  {*}$core_outside -max 6.06 $readout_inputs
set_output_delay {*}$core_outside -max 6.67 $readout_outputs
