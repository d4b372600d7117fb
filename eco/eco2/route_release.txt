# Held nets of ECO 1's database that ECO 2's route releases before its first
# attempt (flow/eco.mk, flow/eco_route.py prerelease): none
