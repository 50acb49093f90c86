# Element array top level, low-power base
