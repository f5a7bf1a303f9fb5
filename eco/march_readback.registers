# Registers whose next state the patch changes
cfg_table_we
cfg_table_addr*
cfg_table_data*
request_seen
access_go
dispatch_enable
push_count*
push_done
