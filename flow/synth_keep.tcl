# Keep the egress for its placement region and the synchronisers for scan
setattr -mod -set keep_hierarchy 1 zha_egress zha_egress$* zha_sync zha_sync$* zha_reset_sync zha_reset_sync$*
