# buffers added since the grid join VDD and VSS by the grid's own rules
global_connect
