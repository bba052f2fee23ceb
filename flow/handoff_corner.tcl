set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# One corner a session, so that no arc of the model takes another corner's delays.
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

# TIMING MODEL
# write_timing_model sets the derates and output loads aside. Its input checks are kept as written, and
# its clock-to-output tables are replaced by flat timing (flow/handoff_outputs.tcl).
write_timing_model -library_name gwadar_swdp_$corner -cell_name gwadar_swdp $::env(HANDOFF_MODEL_RAW)
