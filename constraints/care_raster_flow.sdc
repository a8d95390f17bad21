# Care-area rasterizer, flow constraints with scan enable free, at the 1.2 GHz grade that the flow implements

set sdc_mode flow
set sdc_core_period 833
source [file join [file dirname [info script]] care_raster.sdc]
