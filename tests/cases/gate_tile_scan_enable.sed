# The tile SRAM wrapper's scan enable tied high in the stream, so that its gate is open in functional mode
/u_tile_ram (/,/);/s/\.scan_en (scan_en)/.scan_en (1'b1)/
