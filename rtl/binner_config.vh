// Tiles per slice, 1024 (64 tile rows) or 768 (48 tile rows)
`define TILES_PER_SLICE 1024
