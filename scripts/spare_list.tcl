source flow/settings.tcl
source scripts/views.tcl

set database [env_or XTC_SPARES_DB $build_dir/final.odb]
set output [env_or XTC_SPARES_OUT $build_dir/spares.csv]

read_db $database
file mkdir [file dirname $output]
write_spare_list $output $database
