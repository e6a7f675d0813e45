# the kit has no tap or endcap cells; only rows under macros and the keep-out are cut
cut_rows
