set views $::env(VIEWS_OUT)

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) { read_lef $lef }

# abstract: one block macro with the chip's pins
read_lef $views/raintree_chip.lef
set master [[ord::get_db] findMaster raintree_chip]
if {$master eq "NULL"} {
    puts "views: FAIL raintree_chip.lef holds no macro raintree_chip"
    exit 1
}
set pins {}
foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
set size [format "%.2f by %.2f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
puts "views: raintree_chip.lef is a [$master getType] of $size with [llength $pins] pins"

# layout: the same outline and the same pins as the abstract
read_def $views/raintree_chip.def
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] { lappend ports [$bterm getName] }
puts "views: raintree_chip.def has [llength [$block getInsts]] instances, [llength [$block getNets]] nets and [llength $ports] ports"
if {[$die dx] != [$master getWidth] || [$die dy] != [$master getHeight]} {
    puts "views: FAIL the DEF's die is [$die dx] by [$die dy] and the abstract's outline [$master getWidth] by [$master getHeight]"
    exit 1
}
if {[lsort $ports] ne [lsort $pins]} {
    puts "views: FAIL the DEF's ports and the abstract's pins differ"
    exit 1
}
puts "views: LEF and DEF read"
