# ASAP7 timing views for the corners in $corners

set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM

# The kit's SIMPLE libraries draw a timing group from an output pin
suppress_message STA 1212

# Liberty, LVT first
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    set files [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $library_folder/$file
      } else {
        read_liberty $library_folder/$file
      }
    }
  }
}
