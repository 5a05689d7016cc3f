# Engine settings that more than one stage reads

# Floorplan
set core_margin 0.54
set column_width 120
set turn_strip 25
set north_strip 11.5
set channel_least 8.5
set channel_most 10
set macro_gap 2.16
set tap_distance 25

# Supply straps
# M5 as in the tile, M6 at half its density; M7 under the M8 and M9 mesh, at most 640 nm
# wide as the rules on M7 ask, two pairs to each pair of the mesh.
set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 1.08}
set m6_straps {width 0.288 spacing 0.096 pitch 10.8 offset 1.35}
set m7_straps {width 0.544 spacing 0.512 pitch 10 offset 4}
set m8_straps {width 1.6 spacing 1.6 pitch 20 offset 4}
set m9_straps {width 1.6 spacing 1.6 pitch 20 offset 4}
set v6_cut_pitch {0.34 0.08}

# Views of the SRAMs and the placed tile
# The SRAMs have only a typical view, which stands for every corner.
set srams {fakeram7_256x256 fakeram7_128x64 fakeram_256x64}

proc read_macro_views {corner} {
    foreach sram $::srams {
        read_liberty $::library_dir/$sram.lib
    }
    read_liberty $::phys_dir/tile/abe_tile_[string tolower $corner].lib
}

# Both corners in one session, the cells' and the tile's own views at each
proc read_engine_corners {} {
    define_corners ss ff
    foreach corner {SS FF} {
        set name [string tolower $corner]
        foreach library [corner_libraries $corner] {
            read_liberty -corner $name $library
        }
        foreach sram $::srams {
            read_liberty -corner $name $::library_dir/$sram.lib
        }
        read_liberty -corner $name $::phys_dir/tile/abe_tile_$name.lib
    }
}

# Late rising arrival of the clock at a pin, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene ss -digits 3 [get_pins $pin] }
    if {![regexp {\(\S+ \^\) r [\d.-]+:([\d.-]+)} $text -> late]} { error "no rising clock at $pin" }
    return $late
}
