source flow/settings.tcl

puts [join [list --tech $layout_tech --map $layout_map {*}[concat {*}[lmap file $layout_files { list --gds $file }]]]]
