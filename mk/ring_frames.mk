# Ring reset and the ring's frame registers

# The proof's recipes call the equivalence checker, so they stand in tools/
include tools/ring_frames.mk
