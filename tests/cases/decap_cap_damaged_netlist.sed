# Cut the larger decap's NMOS line short after its gate
/^\.subckt sg13g2_decap_8 /,/^\.ends/s/^\(XN0 VSS VDD VSS\) .*/\1/
