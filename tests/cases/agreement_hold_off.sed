# The worst hold slack of the functional mode at the fast corner read as 1 ns, far from sign-off's.
# Report: func_fast
# Expected: FAIL the flat hold slack of func at fast differs from sign-off's
s/^worst  hold .*/worst  hold       1.0000/
