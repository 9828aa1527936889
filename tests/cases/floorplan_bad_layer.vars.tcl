# A flow setting that breaks the plan: signals allowed up to met5, where the
# chip's straps run. check_floorplan.py must fail on it ("routing layers").
set env(FLOW_VARIANT) "base"
set env(MIN_ROUTING_LAYER) "met1"
set env(MAX_ROUTING_LAYER) "met5"
