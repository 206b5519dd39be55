# Supply connections

# Connect the supplies of buffers added since the grid was built
global_connect
