# Care-area rasterizer, shift mode, 1.2 GHz grade

set sdc_mode shift
set sdc_core_period 833
source [file join [file dirname [info script]] care_raster.sdc]
