# Metal5 blocked over the whole die, the signal pins included.
# Expected: FAIL pins free of obstructions
/^  OBS$/a\
    LAYER Metal5 ;\
      RECT 0 0 2254 2254 ;
