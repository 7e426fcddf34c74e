--- a/model/dia_protocol.m
+++ b/model/dia_protocol.m
@@ -16,6 +16,7 @@
   BROADCAST_ON_FILTER : true;
   FILL_WAITS_FOR_SPLIT : true;
   WAKE_GUARD : true;
+  RECORD_FILLS_WHEN_FORCED : true;
 
 -- ENDPOINTS
   -- An endpoint drops the completion of a translation request that was still
@@ -106,6 +107,7 @@
 
   translation : Translation;
   watching : boolean;
+  watched_forced : boolean;   -- the watched invalidation was accepted under the override
 
   fills_left : 0..FILLS;
   invalidations_left : 0..INVALIDATIONS;
@@ -116,6 +118,16 @@
   return state = GUARD | state = INVALL | state = FILTER;
 end;
 
+function records_fills(forced : boolean) : boolean;
+begin
+  return recording() & (RECORD_FILLS_WHEN_FORCED | !forced);
+end;
+
+function looks_up(forced : boolean) : boolean;
+begin
+  return state = FILTER & !forced;
+end;
+
 function idle() : boolean;
 begin
   return queue_count = 0 & !split_active & tracker_count = 0 & victim_count = 0
@@ -194,6 +206,7 @@
   undefine translation.reply_bound;
   undefine translation.before_clear_end;
   watching := false;
+  watched_forced := false;
   for i := 0 to TRACKER_DEPTH-1 do
     if i < tracker_count then
       tracker[i].watched := false;
@@ -244,10 +257,15 @@
 end;
 
 -- FILL
-ruleset e : Endpoint; k : Key; follow : boolean do
+-- CONFIG.force_broadcast is read only where a request is accepted, and a
+-- write can fall between any two acceptances. Its value is therefore a free
+-- choice of each fill and invalidation (forced) rather than a variable. It
+-- is chosen only where it changes the step, to keep the rules fired few.
+ruleset e : Endpoint; k : Key; follow : boolean; forced : boolean do
 rule "fill"
   fills_left > 0 & (!follow | translation.status = UNUSED)
-  & (!recording() | (queue_count < QUEUE_DEPTH & (!split_active | !FILL_WAITS_FOR_SPLIT)))
+  & (!forced | !RECORD_FILLS_WHEN_FORCED)
+  & (!records_fills(forced) | (queue_count < QUEUE_DEPTH & (!split_active | !FILL_WAITS_FOR_SPLIT)))
 ==>
 var request : Request;
 begin
@@ -264,7 +282,7 @@
   cover "fill queued between the pages of a range"
     FILL_WAITS_FOR_SPLIT | (recording() & split_active);
 
-  if recording() then
+  if records_fills(forced) then
     request.operation := FILL;
     request.key := k;
     request.endpoint := e;
@@ -276,12 +294,13 @@
 -- INVALIDATION
 -- Shape 0 is one page, 1 a range of both pages that is looked up, 2 a range
 -- over eight pages that is broadcast without lookup.
-ruleset first : Key; shape : 0..2; watch : boolean do
+ruleset first : Key; shape : 0..2; watch : boolean; forced : boolean do
 rule "invalidation"
   invalidations_left > 0 & tracker_count < TRACKER_DEPTH & !split_active
   & (!watch | (translation.status != UNUSED & !watching
                & (shape > 0 | translation.key = first)))
-  & (state != FILTER | shape = 2 | queue_count < QUEUE_DEPTH)
+  & (!forced | (state = FILTER & shape < 2))
+  & (!looks_up(forced) | shape = 2 | queue_count < QUEUE_DEPTH)
 ==>
 var entry : TrackerEntry;
 begin
@@ -293,13 +312,19 @@
 
   if watch then
     watching := true;
+    watched_forced := forced;
   end;
   entry.watched := watch;
   for e : Endpoint do
     entry.mask[e] := false;
   end;
 
-  if state != FILTER | shape = 2 then
+  cover "watched invalidation under the override" watch & forced;
+  cover "invalidation under the override behind a lookup" forced & lookups_pending();
+  cover "invalidation under the override with a victim queued"
+    WAYS = 2 | (forced & victim_count > 0);
+
+  if !looks_up(forced) | shape = 2 then
     entry.pending := 0;
     entry.broadcast := true;
   else
@@ -408,6 +433,9 @@
     if slot = TRACKER_DEPTH then
       error "lookup result with no tracker entry waiting for it";
     end;
+    if tracker[slot].watched & watched_forced then
+      error "invalidation accepted under the override was looked up";
+    end;
 
     cover "lookup missing while a victim is queued" WAYS = 2 | (filter > 0 & !hit);
 
@@ -438,6 +466,12 @@
     message.mask[e] := tracker[0].broadcast | tracker[0].mask[e];
   end;
   message.watched := tracker[0].watched;
+  if message.watched & watched_forced then
+    if exists e : Endpoint do !message.mask[e] endexists then
+      error "invalidation accepted under the override left without a broadcast";
+    end;
+    watched_forced := false;
+  end;
   push_message(message);
 
   for i := 0 to TRACKER_DEPTH-2 do
--- a/model/dia_pipeline.m
+++ b/model/dia_pipeline.m
@@ -144,15 +144,20 @@
 
 -- CLOCK CYCLE
 -- One firing is one rising edge of clk. The ruleset parameters are the
--- ingress writes and eg_ready of that cycle, and every check reads the
--- values registered at the previous edge.
+-- ingress writes, CONFIG.force_broadcast and eg_ready of that cycle, and
+-- every check reads the values registered at the previous edge. An
+-- invalidation accepted under the override goes to the tracker as a
+-- broadcast and is never written to the bank, so the reference set keeps
+-- every sharer for the lookups that follow.
 ruleset lookup_in : boolean; lookup_key : Key;
         fill_in : boolean; fill_key : Key; fill_endpoint : Endpoint;
-        fill_older : boolean; ready : boolean do
+        fill_older : boolean; forced : boolean; ready : boolean do
 rule "cycle"
-  queue_count + (lookup_in ? 1 : 0) + (fill_in ? 1 : 0) <= QUEUE_DEPTH
+  (lookup_in | !forced)
+  & queue_count + (lookup_in & !forced ? 1 : 0) + (fill_in ? 1 : 0) <= QUEUE_DEPTH
 ==>
-var incoming : array [0..1] of Request;
+var lookup_written : boolean;
+    incoming : array [0..1] of Request;
     incoming_count : 0..2;
     lookup : Request;
     fill : Request;
@@ -174,8 +179,10 @@
   start_credit := credit_free();
 
   -- INGRESS ORDER
+  lookup_written := lookup_in & !forced;
+  cover "invalidation under the override beside a fill" lookup_in & forced & fill_in;
   incoming_count := 0;
-  if lookup_in then
+  if lookup_written then
     lookup.operation := LOOKUP;
     lookup.key := lookup_key;
     undefine lookup.endpoint;
@@ -187,17 +194,17 @@
     fill.endpoint := fill_endpoint;
     undefine fill.expected;
   end;
-  if fill_in & (fill_older | !lookup_in) then
+  if fill_in & (fill_older | !lookup_written) then
     accept(fill);
     incoming[incoming_count] := fill;
     incoming_count := incoming_count + 1;
   end;
-  if lookup_in then
+  if lookup_written then
     accept(lookup);
     incoming[incoming_count] := lookup;
     incoming_count := incoming_count + 1;
   end;
-  if fill_in & !fill_older & lookup_in then
+  if fill_in & !fill_older & lookup_written then
     accept(fill);
     incoming[incoming_count] := fill;
     incoming_count := incoming_count + 1;
