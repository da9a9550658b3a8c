# A stream that does not run keeps its last decision instead of judging acc against the next step
s/^      pixel_due <= !held_sum\[25\];/      pixel_due <= pixel_due;/
