# Element array top level, production base
