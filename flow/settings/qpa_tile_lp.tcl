# Element tile, low-power base
