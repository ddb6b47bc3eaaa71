`verilator_config
no_inline -module "cmp_partition"
