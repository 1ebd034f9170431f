# Input paths in a group of their own
# The input group comes ahead of the clock's group in the search, and its
# path has positive slack. The worst link path is named only when the
# groups are compared.
group_path -name input -from [get_ports link_w_rx_data]
