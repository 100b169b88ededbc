# The reset recovery path into the forwarded clock flop with no credit for its common clock path,
# so that it disagrees with sign-off even once it gets sign-off's credit.
# Report: func_typ
# Expected: given sign-off's credit of
/^Path: worst setup$/,/slack (/ s/^\( *\)[0-9.]*\(  *[0-9.]*  *clock reconvergence pessimism\)$/\10.000\2/
