# Picture of a database: cells, macros and pins, without the supply grid
# usage: CHECK_ODB=<database> IMAGE=<png> [IMAGE_WIDTH=<pixels>] openroad -no_init -exit scripts/layout_image.tcl

foreach name {CHECK_ODB IMAGE} {
    if {![info exists ::env($name)]} {
        puts "layout_image: $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "layout_image: no database at $::env(CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
puts "layout_image: $::env(IMAGE) from [file tail $::env(CHECK_ODB)]"
