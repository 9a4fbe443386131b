# Settings of the layout tool for the top's port buffers, sourced by
# flow/ijiraq_flt/gpl.tcl before buffer_ports. Repair otherwise takes out a
# port buffer that does not pay for itself, and sign-off wants one at every
# port that switches (90 lookup inputs had none in run top-route-4). The
# setting is kept in the database for the later stages.
set_opt_config -keep_port_buffers 1
