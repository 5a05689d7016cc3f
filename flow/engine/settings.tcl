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

# Views of the SRAMs and the placed tile
# The SRAMs have only a typical view, which stands for every corner.
set srams {fakeram7_256x256 fakeram7_128x64 fakeram_256x64}

proc read_macro_views {corner} {
    foreach sram $::srams {
        read_liberty $::library_dir/$sram.lib
    }
    read_liberty build/phys/tile/abe_tile_[string tolower $corner].lib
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
        read_liberty -corner $name build/phys/tile/abe_tile_$name.lib
    }
}
