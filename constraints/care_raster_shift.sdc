# Care-area rasterizer, scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] care_raster.sdc]
