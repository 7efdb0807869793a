# Creek-MSE spare cell settings

# Spare stage
# The islands go in after the scan stitch, so that detailed placement legalizes the design around them.
set detail_place_start 7_1_spares
set spare_prefix spare_

# Island contents: master, count and the level that its inputs are tied to
# Inputs are tied so that the series stack of each gate is off, which leaks least: low for the NAND family,
# high for the NOR family. LVT masters, since a metal-only change is most likely to sit on a tight path.
set spare_cells {
    INVx2_ASAP7_75t_L    2 low
    NAND2x1_ASAP7_75t_L  2 low
    NOR2x1_ASAP7_75t_L   2 high
    AND2x2_ASAP7_75t_L   2 low
    OR2x2_ASAP7_75t_L    2 high
    XOR2x2_ASAP7_75t_L   2 low
    XNOR2x2_ASAP7_75t_L  1 low
    AOI21x1_ASAP7_75t_L  1 low
    OAI21x1_ASAP7_75t_L  1 high
    AOI22x1_ASAP7_75t_L  1 low
    OAI22x1_ASAP7_75t_L  1 high
    NAND3x1_ASAP7_75t_L  1 low
    NOR3x1_ASAP7_75t_L   1 high
    BUFx8_ASAP7_75t_L    1 low
    DFFHQNx1_ASAP7_75t_L 2 low
}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_rows 4

# Island grid
# Seven columns and nine rows over the core give a pitch of about 22 um. A grid point over a macro or its halo
# moves to the nearest rows that take a whole island, and is dropped where an island already stands closer than
# half a pitch. Six by eight at about 25 um left cells in the channels 27.5 um from the nearest island.
set spare_columns 7
set spare_grid_rows 9
# Every standard cell must have a spare of each master within this distance (Manhattan, centre to centre)
set spare_reach 25.0
