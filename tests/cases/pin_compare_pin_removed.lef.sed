# fails: pins
# rec_valid left out of the abstract.
/^  PIN rec_valid$/,/^  END rec_valid$/d
