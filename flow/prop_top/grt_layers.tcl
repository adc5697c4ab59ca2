# Global routing capacity on M6 and M7.
# Over the SRAMs only M6 runs horizontally, so every net that crosses the model column from the mux cells in the
# stream strip uses M6 there, beside the SRAMs' M4 pins. Run top-route-4 ended its first global route with 71
# overflows of one track in those gcells (x 12 to 19 um, y 300 to 400 um; M6 held 65 of them), while M6 carried
# 16.7% and M7 7.2% of their capacity over the whole top. The platform takes a quarter off every layer; M6 and M7
# keep a tenth back here, M2 to M5 stay at the platform's quarter.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
utl::info FLW 940 "grt_layers: layer adjustment 0.25 on M2 to M5, 0.10 on M6 and M7"
