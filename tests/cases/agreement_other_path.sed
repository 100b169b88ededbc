# The worst setup figure of the functional mode at the typical corner on a path that is not named
# for sign-off's credit, which must then agree as it stands.
# Report: func_typ
# Expected: FAIL the flat setup slack of func at typ differs from sign-off's
s/^\(path   setup  1 .* -> \).*\/RESET_B$/\1u_core.u_divider.fwd_phase$_DFF_NN0_\/D/
