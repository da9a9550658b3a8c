# Bit 3 of the metal revision stuck at 1 in the REVISION read data
s/BASE_REVISION, metal_revision}/BASE_REVISION, metal_revision[7:4], 1'b1, metal_revision[2:0]}/
