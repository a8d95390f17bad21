# Care-area rasterizer, functional mode, 1.06 GHz grade

set sdc_mode func
set sdc_core_period 943
source [file join [file dirname [info script]] care_raster.sdc]
