# Element tile back end, production base
