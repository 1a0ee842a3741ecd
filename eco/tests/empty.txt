# no changes
