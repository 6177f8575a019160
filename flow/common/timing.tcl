source [file join [file dirname [info script]] liberty.tcl]

# timing views, slow corner for setup and fast corner for hold
define_corners slow fast
read_cell_libraries SS slow
read_cell_libraries FF fast

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* DFFASRH* DHL* DLL* ICG*}

# wire estimates
source $platform_dir/setRC.tcl
