# laypnr options and steps beyond OpenROAD's, sourced by the layout stages after placement

# clock tree
# laypnr's tree builder spends skew on setup unless -max_skew bounds it. The skew target counts
# every register and memory pin, so none is spent on purpose.
set tree_options {-max_skew 0.15}
