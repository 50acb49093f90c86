# Element array back end, 1.3 GHz speed grade
