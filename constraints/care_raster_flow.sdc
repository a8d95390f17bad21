# Care-area rasterizer, flow constraints with scan enable free

set sdc_mode flow
source [file join [file dirname [info script]] care_raster.sdc]
