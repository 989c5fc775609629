# each group reader stays one module, so that its cells can be fenced into its slice
setattr -mod -set keep_hierarchy 1 {taa_group_reader$*}
