# Release 2.0 on the all-layer build of this checkout's RTL
# The layout flow closes rtl/ at 6.667 ns with REVISION 0x0101, and release 2.0 reads 0x0200, so
# its revision ties are set by metal alone, as release 1.2 set 0x0102.

# Set REVISION to 0x0200
# Bits 0 and 8 move to their tie-low cells and bit 9 to its tie-high cell.
tie 0 low
tie 8 low
tie 9 high
