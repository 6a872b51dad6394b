read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
