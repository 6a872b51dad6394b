# Slicer threshold moved from 128 to 384, which lets the residual reach 383
s/if (interp_y >= 10'sd128)/if (interp_y >= 10'sd384)/
