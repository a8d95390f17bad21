# Care-area rasterizer, functional mode

set sdc_mode func
source [file join [file dirname [info script]] care_raster.sdc]
