# SUPPLIES
# Buffers and scan port cells added since the grid was built join VDD and VSS.
global_connect
