# Buffers added by placement and repair join the supply nets here, so every
# saved database has its supplies connected.
global_connect
