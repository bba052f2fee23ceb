set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# One corner a session, so that no arc of the model takes another corner's delays.
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HANDOFF_ODB)
read_spef $handoff/gwadar_swdp_$corner.spef
read_sdc $::env(HANDOFF_MODEL_SDC)

# TIMING MODEL
# write_timing_model keeps one table for each arc, built from the late arrival. A hold check at the
# top on the FF model is therefore optimistic by the spread between early and late arrival inside
# the block (18 ps at tx0_data[83]), which the top must keep as margin.
write_timing_model -library_name gwadar_swdp_$corner -cell_name gwadar_swdp $handoff/gwadar_swdp_$corner.lib
