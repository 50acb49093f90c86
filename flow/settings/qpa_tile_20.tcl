# Element tile, 1.3 GHz speed grade
