# The ECO's report stage writes this list and make eco-frozen copies it here.
# No routed ECO layout of the patches in eco/ exists yet, so it lists nothing.
[frozen]
except = []
