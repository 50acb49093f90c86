# Element array back end, low-power base
