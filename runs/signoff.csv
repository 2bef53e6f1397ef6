name,figure,value
pyroxene_l2c,synth_cells,56323
