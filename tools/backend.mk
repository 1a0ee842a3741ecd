# laypnr's own commands that the back-end layout scripts reach through their hooks
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
