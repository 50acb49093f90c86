# Element tile back end, low-power base
