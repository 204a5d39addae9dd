s/^\( *wire *local_step = \)stepping & !slice_space;/\1busy \& !finished \& !issued \& !slice_space;/
