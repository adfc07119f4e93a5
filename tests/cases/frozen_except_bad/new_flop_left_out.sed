# fails: frozen except
/u_sequencer.cu_interval_open/d
