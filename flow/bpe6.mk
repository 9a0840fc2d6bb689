# The six-lane derivative's flow settings: those of the block in config.mk, with the derivative's
# own outline.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# 1.2:1 at 52% of the routed design. The first synthesis gave 477,888 um2 of standard cells beside
# 823,443 um2 of SRAMs. The first placement and route on a provisional die of 1855.20 x 1546.02 um
# showed the flow's growth from the scan netlist to the routed cells (561,408 to 621,045 um2, 1.106),
# so the routed design takes 1,444,488 um2, which this core holds at 51.9%.
export DIE_AREA = 0 0 1850.88 1542.24
export CORE_AREA = 10.08 11.34 1840.80 1530.90
