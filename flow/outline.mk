# Written by 'make -f flow/flow.mk outline' from the synthesized netlist, and
# frozen with the RTL. Areas in um2, sizes in um.
OUTLINE_CELL_AREA  = 4389.6
OUTLINE_MACRO_AREA = 12006.2
OUTLINE_WIDTH      = 213.084
OUTLINE_HEIGHT     = 154.440

# One row of margin at the south and north keeps the outer rails inside the die.
export DIE_AREA  = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = 0 0.270 $(OUTLINE_WIDTH) 154.170
