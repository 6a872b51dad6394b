# The retimed flags lose the smp write dropped in reset
s/^      status_set_retimed <= status_set;$/      status_set_retimed <= status_set \& 6'b111101;/
