# layout tool settings of the top's back end, sourced by its stages after the database is read
cluster_layout_hooks := tools/cluster_hooks.tcl
