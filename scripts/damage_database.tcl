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
        # The last flop of chain 2, found behind any output buffers, loses its scan input
        set net [[$block findBTerm {scan_out[2]}] getNet]
        while 1 {
            set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
            if {[$driver findITerm SCD] ne "NULL"} break
            set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        }
        [$driver findITerm SCD] disconnect
        puts "damage: [$driver getName] cut from chain 2"
    }
    spare {
        # One spare NAND2 is removed and one spare flop is clocked from pix_clk
        set removed 0
        foreach inst [$block getInsts] {
            if {!$removed && [string match spare_*_nand2_* [$inst getName]]} {
                puts "damage: [$inst getName] removed"
                $inst setDoNotTouch 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        [$iterm getNet] setDoNotTouch 0
                    }
                }
                odb::dbInst_destroy $inst
                set removed 1
            }
        }
        foreach inst [$block getInsts] {
            if {[string match spare_*_sdfrtp_* [$inst getName]]} {
                [[$inst findITerm CLK] getNet] setDoNotTouch 0
                [$inst findITerm CLK] connect [[$block findBTerm pix_clk] getNet]
                puts "damage: [$inst getName] clocked from pix_clk"
                break
            }
        }
    }
}

write_db $::env(DAMAGE_OUTPUT)
