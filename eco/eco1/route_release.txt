# Held nets of release 1.1's database that ECO 1's route releases before its
# first attempt and routes with the new and changed nets (flow/eco.mk,
# flow/eco_route.py prerelease). Run eco1-trial-7's route loop released them
# in its attempts 1 to 3, each named by the router's markers against its
# wiring, all near (93, 40) um, and routed clean in attempt 4 (runs/eco1.rst).
# Releasing them at the start gives the first attempt the input of that
# closing attempt.
net12570  # attempt 1: metal spacing on M3 at (93.20, 39.82) um
net7826   # attempt 1: end-of-line keep-out on M2 at (94.16, 39.82) um
net8018   # attempt 1: the same marker as net7826
net7831   # attempt 1: metal spacing on M2 at (92.81, 43.88) um
net8021   # attempt 1: end-of-line keep-out on M2 at (93.92, 38.74) um
net8020   # attempt 2: metal spacing on M2 at (94.54, 43.34) um
net8280   # attempt 3: end-of-line keep-out on M2 at (86.90, 37.12) um
