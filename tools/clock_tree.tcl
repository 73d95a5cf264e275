# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# -no_inverters keeps every net below a clock net in phase with it, so that a
# macro clock pin can be hung on any net of the tree. No net gets a non-default
# rule: the rule names only the seven layers of the derived stack, and a reader
# with the kit's nine layers refuses it.
clock_tree_synthesis -buf_list $clock_buffers -no_inverters -max_skew $clock_max_skew -apply_ndr none
