set_edge_spacing -count
