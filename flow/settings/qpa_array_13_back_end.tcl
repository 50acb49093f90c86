# Element array back end, production base
