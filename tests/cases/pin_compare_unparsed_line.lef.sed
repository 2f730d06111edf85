# fails: parse
# A statement that the comparison does not read, inside the pin block of rst_n.
/^  PIN rst_n$/a\    SHAPE ABUTMENT ;
