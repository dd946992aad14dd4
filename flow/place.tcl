# Sibuyan-HRQ placement hook

# Connect the supplies of the buffers that timing-driven placement added
global_connect
