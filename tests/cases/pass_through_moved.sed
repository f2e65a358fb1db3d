# The epoch partition moved 1 um south, off the top's pins on the die edge
s/^\( *- u_epoch pwc_epoch + FIXED ( [0-9]* \)\([0-9]*\)\( ) N ;\)/echo "\1$((\2 - 1000))\3"/e
