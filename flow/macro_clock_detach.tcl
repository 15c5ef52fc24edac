# Staging macro clocks off the tree

# Take the macros' wclk and rclk off clk, so that the tree is balanced over the registers alone. The macros get
# an early branch of their own after the tree is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set detached 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            error "macro_clock_detach: [$inst getName]/$pin is not on the clk port's net"
        }
        $iterm disconnect
        incr detached
    }
}
puts "macro_clock_detach: $detached macro clock pins taken off clk"
