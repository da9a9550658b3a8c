# Only the first synchronizer flop cleared by the pin, so a short pin pulse leaves the synchronizer as a reset of one cycle
/if (!rst_n_in) begin/,/end else begin/{/sync <= 1'b0;/d}
/meta <= 1'b1;/{n;/sync <= meta;/d}
s/^        stage <= sync;/        sync  <= meta;\n        stage <= sync;/
