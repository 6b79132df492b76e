# The signal pins of quenda_corr keep the places that release 1.0's pin placer gave them in its
# regions (samples, clock and reset on the west edge, the stream and the ring on the east edge, test
# ports and each chain's input and output side by side on the south edge), which later releases
# kept, so that the block drops into the SoC in place of them. The derivative places its own pins
# in the same regions of its outline.
source $::env(PIN_SCRIPT)
