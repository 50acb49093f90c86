# Element array top level, 1.3 GHz speed grade
