read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
    outline {
        # Die and core a quarter taller, as an outline sized for the wrong area would be
        set die [$block getDieArea]
        set core [$block getCoreArea]
        set grow [expr {[$die dy] / 4}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $grow}]]
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $grow}]]
    }
    chain {
        # The last flop of chain 2 loses its scan input
        set net [[$block findBTerm {scan_out[2]}] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [[$iterm getInst] findITerm SCD] disconnect
            }
        }
    }
}

write_db $::env(DAMAGE_OUTPUT)
