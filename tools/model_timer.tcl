# ----------------------------------------------------------------------
# model_timer.tcl
# Router timer settings for the Liberty models
# ----------------------------------------------------------------------

# Sourced by flow/views.tcl ahead of write_timing_model. laypnr times the
# inputs of a gate that carry one net as switching together, and the
# sign-off timer times each arc alone. With the default, the ingress
# AO32x1 gates whose A2 and A3 share the port net fell 14 ps sooner in the
# SS model than in the flat block, so the model takes one arc at a time.
set_joint_inputs 0
